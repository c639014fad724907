// Fetch-address unit

module btb_fa
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // redirect
  input  logic                  redirect_valid,
  input  logic [ADDR_W-1:0]     redirect_addr,
  input  logic [TAG_W-1:0]      redirect_tag,

  // level-0 search of FA
  input  logic                  l0_hit,
  input  logic [L0_INDEX_W-1:0] l0_entry,
  input  logic [SLOT_W-1:0]     l0_e1,
  input  logic [ADDR_W-1:0]     l0_t1,
  input  logic [SLOT_W-1:0]     l0_e2,
  input  logic [ADDR_W-1:0]     l0_t2,

  // level-1 override
  input  logic                  l1_override,
  input  logic [TAG_W-1:0]      l1_override_tag,
  input  logic [ADDR_W-1:0]     l1_override_start,
  input  logic [SLOT_W-1:0]     l1_override_e1,
  input  logic [ADDR_W-1:0]     l1_override_t1,
  input  logic [SLOT_W-1:0]     l1_override_e2,
  input  logic [ADDR_W-1:0]     l1_override_t2,

  // level-2 override
  input  logic                  l2_override,
  input  logic [TAG_W-1:0]      l2_override_tag,
  input  logic [ADDR_W-1:0]     l2_override_start,
  input  logic [SLOT_W-1:0]     l2_override_e1,
  input  logic [ADDR_W-1:0]     l2_override_t1,

  // FA
  output logic [ADDR_W-1:0]     fa,
  output logic                  fa_valid,

  // pair register
  output logic                  blk0_valid,
  output logic [ADDR_W-1:0]     blk0_addr,
  output logic [SLOT_W-1:0]     blk0_end,
  output logic                  blk1_valid,
  output logic [ADDR_W-1:0]     blk1_addr,
  output logic [SLOT_W-1:0]     blk1_end,
  output logic [TAG_W-1:0]      pair_tag,
  output logic                  flush_valid,
  output logic                  pair_l0_hit,
  output logic [L0_INDEX_W-1:0] pair_l0_entry,

  // events
  output logic                  redirect_seen
);

  logic [TAG_W-1:0] next_tag;

  // form the sequential lines beside the search
  logic [ADDR_W-1:0] sequential1;
  logic [ADDR_W-1:0] sequential2;

  assign sequential1 = line_ahead(fa, 2'd1);
  assign sequential2 = line_ahead(fa, 2'd2);

  // select the pending override
  logic                override;
  logic [TAG_W-1:0]    override_tag;
  logic [ADDR_W-1:0]   override_start;
  logic [SLOT_W-1:0]   override_e1;
  logic [ADDR_W-1:0]   override_next;

  assign override = l2_override || l1_override;
  assign override_tag = l2_override ? l2_override_tag : l1_override_tag;
  assign override_start = l2_override ? l2_override_start : l1_override_start;
  assign override_e1 = l2_override ? l2_override_e1 : l1_override_e1;
  assign override_next = l2_override ? l2_override_t1 : l1_override_t2;

  // select the next address
  logic [ADDR_W-1:0] predicted_next;
  logic [ADDR_W-1:0] fa_next;

  assign predicted_next = l0_hit ? l0_t2 : sequential2;
  assign fa_next = redirect_valid ? redirect_addr : (override ? override_next : predicted_next);

  always_ff @(posedge clk) begin
    if (reset)
      fa_valid <= 1'b0;
    else
      fa_valid <= redirect_valid || override || fa_valid;
    fa <= fa_next;
  end

  // load the pair register
  logic load_pair;
  logic load_block1;

  assign load_pair = !redirect_valid && (override || fa_valid);
  assign load_block1 = !redirect_valid && !l2_override && (l1_override || fa_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      blk0_valid <= 1'b0;
      blk1_valid <= 1'b0;
      flush_valid <= 1'b0;
      redirect_seen <= 1'b0;
    end else begin
      blk0_valid <= load_pair;
      blk1_valid <= load_block1;
      flush_valid <= !redirect_valid && override;
      redirect_seen <= redirect_valid;
    end
  end

  logic [TAG_W-1:0] tag_select;

  assign tag_select = override ? override_tag : next_tag;

  always_ff @(posedge clk) begin
    if (redirect_valid)
      next_tag <= redirect_tag + 1'b1;
    else if (load_pair)
      next_tag <= tag_select + 1'b1;
  end

  logic block0_clock;
  logic block1_clock;

  clock_gate u_block0_gate (
    .clk         (clk),
    .enable      (load_pair),
    .test_enable (scan_en),
    .gated_clock (block0_clock)
  );

  clock_gate u_block1_gate (
    .clk         (clk),
    .enable      (load_block1),
    .test_enable (scan_en),
    .gated_clock (block1_clock)
  );

  always_ff @(posedge block0_clock) begin
    blk0_end <= override ? override_e1 : (l0_hit ? l0_e1 : '1);
    pair_tag <= tag_select;
    pair_l0_hit <= l0_hit;
    pair_l0_entry <= l0_entry;
  end

  address_register u_blk0_addr (
    .clk         (clk),
    .stage_clock (block0_clock),
    .load        (load_pair),
    .scan_en     (scan_en),
    .d           (override ? override_start : fa),
    .q           (blk0_addr)
  );

  always_ff @(posedge block1_clock) begin
    blk1_addr <= l1_override ? l1_override_t1 : (l0_hit ? l0_t1 : sequential1);
    blk1_end <= l1_override ? l1_override_e2 : (l0_hit ? l0_e2 : '1);
  end

endmodule
