// Level-0 table and its changed copy on the same inputs

module l0_pair
  import btb_pkg::*;
#(
  parameter int ENTRIES = 96    // the level-0 table of the block
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [ADDR_W-1:0]     fa,
  input  logic                  fa_valid,
  input  logic                  enable,
  input  logic                  request_valid,
  input  logic                  request_pair,
  input  logic [L0_TAG_W-1:0]   request_tag,
  input  logic [SLOT_W-1:0]     request_e1,
  input  logic [ADDR_W-1:0]     request_t1,
  input  logic [SLOT_W-1:0]     request_e2,
  input  logic [ADDR_W-1:0]     request_t2,
  input  logic                  request_block,
  input  logic [L0_INDEX_W-1:0] request_entry,
  output logic                  bad
);

  typedef struct packed {
    logic                  hit;
    logic [L0_INDEX_W-1:0] hit_entry;
    logic [SLOT_W-1:0]     hit_e1;
    logic [ADDR_W-1:0]     hit_t1;
    logic [SLOT_W-1:0]     hit_e2;
    logic [ADDR_W-1:0]     hit_t2;
  } search_t;

  search_t original_out;
  search_t copy_out;

  btb_l0 #(.ENTRIES(ENTRIES)) original (
    .clk, .reset, .scan_en, .fa, .fa_valid, .enable,
    .hit (original_out.hit), .hit_entry (original_out.hit_entry),
    .hit_e1 (original_out.hit_e1), .hit_t1 (original_out.hit_t1),
    .hit_e2 (original_out.hit_e2), .hit_t2 (original_out.hit_t2),
    .request_valid, .request_pair, .request_tag, .request_e1, .request_t1,
    .request_e2, .request_t2, .request_block, .request_entry
  );

  btb_l0_copy #(.ENTRIES(ENTRIES)) copy (
    .clk, .reset, .scan_en, .fa, .fa_valid, .enable,
    .hit (copy_out.hit), .hit_entry (copy_out.hit_entry),
    .hit_e1 (copy_out.hit_e1), .hit_t1 (copy_out.hit_t1),
    .hit_e2 (copy_out.hit_e2), .hit_t2 (copy_out.hit_t2),
    .request_valid, .request_pair, .request_tag, .request_e1, .request_t1,
    .request_e2, .request_t2, .request_block, .request_entry
  );

  // high in a cycle where the search port of the two differs
  assign bad = copy_out != original_out;

endmodule
