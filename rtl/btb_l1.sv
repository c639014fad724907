// Level-1 table

module btb_l1
  import btb_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // F0
  input  logic [ADDR_W-1:0]   fa,
  input  logic                fa_valid,

  // F1 pair
  input  logic                pair_valid,
  input  logic [ADDR_W-1:0]   pair_start,
  input  logic [SLOT_W-1:0]   pair_e1,
  input  logic [ADDR_W-1:0]   pair_t1,

  // later stages
  input  logic                f2_valid,
  input  logic                f3_valid,
  input  logic [ADDR_W-1:0]   queue_t1,
  input  logic [SLOT_W-1:0]   queue_e2,
  input  logic [ADDR_W-1:0]   queue_t2,

  // writes
  input  logic [1:0]          copy_a_ways,
  input  logic [7:0]          copy_a_row,
  input  logic [ENTRY_W-1:0]  copy_a_data,
  input  logic [1:0]          copy_b_ways,
  input  logic [7:0]          copy_b_row,
  input  logic [ENTRY_W-1:0]  copy_b_data,

  // block 0 in F3
  output logic                f3_hit0,
  output logic                f3_way0,
  output logic [SLOT_W-1:0]   f3_e1,
  output logic [ADDR_W-1:0]   f3_t1,

  // block 1 in F4
  output logic                f4_hit1,
  output logic                f4_way1,
  output logic [SLOT_W-1:0]   f4_e2,
  output logic [ADDR_W-1:0]   f4_t2
);

  typedef struct packed {
    logic              hit;
    logic              way;
    logic [SLOT_W-1:0] slot;
    logic [ADDR_W-1:0] target;
  } lookup_t;

  // find the first taken branch in two ways
  function automatic lookup_t first_taken(
    input logic [ENTRY_W-1:0] way0,
    input logic [ENTRY_W-1:0] way1,
    input logic [ADDR_W-1:0]  start
  );
    logic [PTAG_W-1:0] tag;
    logic              match0;
    logic              match1;
    logic              pick1;
    lookup_t           result;

    tag = l1_tag(start);
    match0 = way0[ENTRY_VALID] && way0[ENTRY_TAG_HI:ENTRY_TAG_LO] == tag
             && way0[ENTRY_SLOT_HI:ENTRY_SLOT_LO] >= start[SLOT_W-1:0];
    match1 = way1[ENTRY_VALID] && way1[ENTRY_TAG_HI:ENTRY_TAG_LO] == tag
             && way1[ENTRY_SLOT_HI:ENTRY_SLOT_LO] >= start[SLOT_W-1:0];
    pick1 = match1 && (!match0 || way1[ENTRY_SLOT_HI:ENTRY_SLOT_LO] < way0[ENTRY_SLOT_HI:ENTRY_SLOT_LO]);
    result.hit = match0 || match1;
    result.way = pick1;
    result.slot = pick1 ? way1[ENTRY_SLOT_HI:ENTRY_SLOT_LO] : way0[ENTRY_SLOT_HI:ENTRY_SLOT_LO];
    result.target = pick1 ? way1[ENTRY_TARGET_HI:ENTRY_TARGET_LO] : way0[ENTRY_TARGET_HI:ENTRY_TARGET_LO];
    return result;
  endfunction

  // read copy A at FA
  logic               copy_a_write;
  logic [7:0]         copy_a_address;
  logic [ENTRY_W-1:0] copy_a_way0_data;
  logic [ENTRY_W-1:0] copy_a_way1_data;

  assign copy_a_write = |copy_a_ways;
  assign copy_a_address = copy_a_write ? copy_a_row : fa[11:4];

  sram_256x64 u_copy_a_way0 (
    .clk     (clk),
    .ce_in   (copy_a_write || fa_valid),
    .we_in   (copy_a_ways[0]),
    .addr_in (copy_a_address),
    .wd_in   (copy_a_data),
    .rd_out  (copy_a_way0_data)
  );

  sram_256x64 u_copy_a_way1 (
    .clk     (clk),
    .ce_in   (copy_a_write || fa_valid),
    .we_in   (copy_a_ways[1]),
    .addr_in (copy_a_address),
    .wd_in   (copy_a_data),
    .rd_out  (copy_a_way1_data)
  );

  // look up block 0 into R1
  lookup_t           block0;
  logic              r1_hit;
  logic              r1_way;
  logic [SLOT_W-1:0] r1_e1;
  logic [ADDR_W-1:0] r1_t1;
  logic              r1_clock;

  assign block0 = first_taken(copy_a_way0_data, copy_a_way1_data, pair_start);

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clock (r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_hit <= block0.hit;
    r1_way <= block0.way;
    r1_e1 <= block0.hit ? block0.slot : pair_e1;
    r1_t1 <= block0.hit ? block0.target : pair_t1;
  end

  // read copy B at R1
  logic               copy_b_write;
  logic [7:0]         copy_b_address;
  logic [ENTRY_W-1:0] copy_b_way0_data;
  logic [ENTRY_W-1:0] copy_b_way1_data;

  assign copy_b_write = |copy_b_ways;
  assign copy_b_address = copy_b_write ? copy_b_row : r1_t1[11:4];

  sram_256x64 u_copy_b_way0 (
    .clk     (clk),
    .ce_in   (copy_b_write || f2_valid),
    .we_in   (copy_b_ways[0]),
    .addr_in (copy_b_address),
    .wd_in   (copy_b_data),
    .rd_out  (copy_b_way0_data)
  );

  sram_256x64 u_copy_b_way1 (
    .clk     (clk),
    .ce_in   (copy_b_write || f2_valid),
    .we_in   (copy_b_ways[1]),
    .addr_in (copy_b_address),
    .wd_in   (copy_b_data),
    .rd_out  (copy_b_way1_data)
  );

  // hold R1 for F3
  logic f3_clock;

  clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clock (f3_clock)
  );

  always_ff @(posedge f3_clock) begin
    f3_hit0 <= r1_hit;
    f3_way0 <= r1_way;
    f3_e1 <= r1_e1;
  end

  address_register u_f3_t1 (
    .clk         (clk),
    .stage_clock (f3_clock),
    .load        (f2_valid),
    .scan_en     (scan_en),
    .d           (r1_t1),
    .q           (f3_t1)
  );

  // look up block 1 into R2
  lookup_t           block1;
  logic [SLOT_W-1:0] miss_e2;
  logic [ADDR_W-1:0] miss_t2;
  logic              r2_clock;

  assign block1 = first_taken(copy_b_way0_data, copy_b_way1_data, f3_t1);

  always_comb begin
    if (f3_t1 == queue_t1) begin
      miss_e2 = queue_e2;
      miss_t2 = queue_t2;
    end else begin
      miss_e2 = '1;
      miss_t2 = line_ahead(f3_t1, 2'd1);
    end
  end

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (f3_valid),
    .test_enable (scan_en),
    .gated_clock (r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    f4_hit1 <= block1.hit;
    f4_way1 <= block1.way;
    f4_e2 <= block1.hit ? block1.slot : miss_e2;
    f4_t2 <= block1.hit ? block1.target : miss_t2;
  end

endmodule
