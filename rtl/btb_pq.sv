// Prediction queue and override decisions

module btb_pq
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  redirect_valid,

  // check conditions in F0
  input  logic                  scrub_running,
  input  logic                  l1_enable,
  input  logic                  l2_enable,
  input  logic                  copy_a_writing,
  input  logic                  l2_granted,

  // F1 pair
  input  logic                  pair_valid,
  input  logic [TAG_W-1:0]      pair_tag,
  input  logic [ADDR_W-1:0]     pair_start,
  input  logic [SLOT_W-1:0]     pair_e1,
  input  logic [ADDR_W-1:0]     pair_t1,
  input  logic [SLOT_W-1:0]     pair_e2,
  input  logic [ADDR_W-1:0]     pair_t2,
  input  logic                  pair_l0_hit,
  input  logic [L0_INDEX_W-1:0] pair_l0_entry,

  // stage valids
  output logic                  f2_valid,
  output logic                  f3_valid,

  // queue entry in F3
  output logic [ADDR_W-1:0]     queue_t1,
  output logic [SLOT_W-1:0]     queue_e2,
  output logic [ADDR_W-1:0]     queue_t2,

  // level-1 results
  input  logic                  l1_f3_hit0,
  input  logic                  l1_f3_way0,
  input  logic [SLOT_W-1:0]     l1_f3_e1,
  input  logic [ADDR_W-1:0]     l1_f3_t1,
  input  logic                  l1_f4_hit1,
  input  logic                  l1_f4_way1,
  input  logic [SLOT_W-1:0]     l1_f4_e2,
  input  logic [ADDR_W-1:0]     l1_f4_t2,

  // level-2 result
  input  logic                  l2_f3_hit,
  input  logic [1:0]            l2_f3_way,
  input  logic [SLOT_W-1:0]     l2_f3_e1,
  input  logic [ADDR_W-1:0]     l2_f3_t1,

  // overrides
  output logic                  l1_override,
  output logic [TAG_W-1:0]      l1_override_tag,
  output logic [ADDR_W-1:0]     l1_override_start,
  output logic [SLOT_W-1:0]     l1_override_e1,
  output logic [ADDR_W-1:0]     l1_override_t1,
  output logic [SLOT_W-1:0]     l1_override_e2,
  output logic [ADDR_W-1:0]     l1_override_t2,
  output logic                  l2_override,
  output logic [ADDR_W-1:0]     l2_override_start,
  output logic [SLOT_W-1:0]     l2_override_e1,
  output logic [ADDR_W-1:0]     l2_override_t1,

  // metadata
  output logic                  meta_valid,
  output logic [TAG_W-1:0]      meta_tag,
  output logic                  meta_l0_hit,
  output logic [L0_INDEX_W-1:0] meta_l0_entry,
  output logic [1:0]            meta_l1_hit,
  output logic [1:0]            meta_l1_way,
  output logic                  meta_l2_hit,
  output logic [1:0]            meta_l2_way
);

  localparam int QUEUE_ENTRIES = 1 << TAG_W;

  typedef struct packed {
    logic [ADDR_W-1:0]     start;
    logic [SLOT_W-1:0]     e1;
    logic [ADDR_W-1:0]     t1;
    logic [SLOT_W-1:0]     e2;
    logic [ADDR_W-1:0]     t2;
    logic                  l0_hit;
    logic [L0_INDEX_W-1:0] l0_entry;
  } entry_t;

  // apply the kill rules
  logic kill_all;
  logic kill_young;

  assign kill_all = redirect_valid || l2_override;
  assign kill_young = kill_all || l1_override;

  // take the check flags in F0
  logic l1_check_f1;
  logic l2_check_f1;

  always_ff @(posedge clk) begin
    l1_check_f1 <= !scrub_running && l1_enable && !copy_a_writing;
    l2_check_f1 <= !scrub_running && l2_enable && l2_granted;
  end

  // write the queue at the end of F1
  entry_t [QUEUE_ENTRIES-1:0] queue;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid && pair_tag == TAG_W'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    entry_t stored;

    always_ff @(posedge entry_clock)
      stored <= '{
        start:    pair_start,
        e1:       pair_e1,
        t1:       pair_t1,
        e2:       pair_e2,
        t2:       pair_t2,
        l0_hit:   pair_l0_hit,
        l0_entry: pair_l0_entry
      };

    assign queue[i] = stored;
  end

  // advance the stage valids
  logic f4_valid;
  logic f5_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f2_valid <= pair_valid && !kill_young;
      f3_valid <= f2_valid && !kill_young;
      f4_valid <= f3_valid && !kill_young;
      f5_valid <= f4_valid && !kill_young;
    end
  end

  // register F2
  logic [TAG_W-1:0] f2_tag;
  logic             f2_l1_check;
  logic             f2_l2_check;
  logic             f2_clock;

  clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clock (f2_clock)
  );

  always_ff @(posedge f2_clock) begin
    f2_tag <= pair_tag;
    f2_l1_check <= l1_check_f1;
    f2_l2_check <= l2_check_f1;
  end

  // register F3
  logic [TAG_W-1:0] f3_tag;
  logic             f3_l1_check;
  logic             f3_l2_check;
  logic             f3_clock;

  clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clock (f3_clock)
  );

  always_ff @(posedge f3_clock) begin
    f3_tag <= f2_tag;
    f3_l1_check <= f2_l1_check;
    f3_l2_check <= f2_l2_check;
  end

  // read the queue in F3
  entry_t queued;

  assign queued = queue[f3_tag];
  assign queue_t1 = queued.t1;
  assign queue_e2 = queued.e2;
  assign queue_t2 = queued.t2;

  // register F4 with the block-0 compares
  logic [TAG_W-1:0]      f4_tag;
  logic                  f4_l1_check;
  logic                  f4_l2_check;
  logic [ADDR_W-1:0]     f4_start;
  logic                  f4_l0_hit;
  logic [L0_INDEX_W-1:0] f4_l0_entry;
  logic                  f4_hit0;
  logic                  f4_way0;
  logic [SLOT_W-1:0]     f4_e1;
  logic [ADDR_W-1:0]     f4_t1;
  logic                  f4_block0_differs;
  logic [SLOT_W-1:0]     f4_queue_e2;
  logic [ADDR_W-1:0]     f4_queue_t2;
  logic                  f4_l2_hit;
  logic [1:0]            f4_l2_way;
  logic [SLOT_W-1:0]     f4_l2_e1;
  logic [ADDR_W-1:0]     f4_l2_t1;
  logic                  f4_l2_differs;
  logic                  f4_clock;

  clock_gate u_f4_gate (
    .clk         (clk),
    .enable      (f3_valid),
    .test_enable (scan_en),
    .gated_clock (f4_clock)
  );

  always_ff @(posedge f4_clock) begin
    f4_tag <= f3_tag;
    f4_l1_check <= f3_l1_check;
    f4_l2_check <= f3_l2_check;
    f4_l0_hit <= queued.l0_hit;
    f4_l0_entry <= queued.l0_entry;
    f4_hit0 <= l1_f3_hit0;
    f4_way0 <= l1_f3_way0;
    f4_e1 <= l1_f3_e1;
    f4_block0_differs <= l1_f3_e1 != queued.e1 || l1_f3_t1 != queued.t1;
    f4_queue_e2 <= queued.e2;
    f4_l2_hit <= l2_f3_hit;
    f4_l2_way <= l2_f3_way;
    f4_l2_e1 <= l2_f3_e1;
    f4_l2_differs <= l2_f3_e1 != queued.e1 || l2_f3_t1 != queued.t1;
  end

  address_register u_f4_start (
    .clk         (clk),
    .stage_clock (f4_clock),
    .load        (f3_valid),
    .scan_en     (scan_en),
    .d           (queued.start),
    .q           (f4_start)
  );

  address_register u_f4_t1 (
    .clk         (clk),
    .stage_clock (f4_clock),
    .load        (f3_valid),
    .scan_en     (scan_en),
    .d           (l1_f3_t1),
    .q           (f4_t1)
  );

  address_register u_f4_queue_t2 (
    .clk         (clk),
    .stage_clock (f4_clock),
    .load        (f3_valid),
    .scan_en     (scan_en),
    .d           (queued.t2),
    .q           (f4_queue_t2)
  );

  address_register u_f4_l2_t1 (
    .clk         (clk),
    .stage_clock (f4_clock),
    .load        (f3_valid),
    .scan_en     (scan_en),
    .d           (l2_f3_t1),
    .q           (f4_l2_t1)
  );

  // decide level 1 in F4
  logic l1_differs;

  assign l1_differs = f4_block0_differs || l1_f4_e2 != f4_queue_e2 || l1_f4_t2 != f4_queue_t2;

  always_ff @(posedge clk) begin
    if (reset)
      l1_override <= 1'b0;
    else
      l1_override <= f4_valid && f4_l1_check && l1_differs && !kill_young;
  end

  // register F5
  logic [TAG_W-1:0]      f5_tag;
  logic [ADDR_W-1:0]     f5_start;
  logic [SLOT_W-1:0]     f5_e1;
  logic [ADDR_W-1:0]     f5_t1;
  logic [SLOT_W-1:0]     f5_e2;
  logic [ADDR_W-1:0]     f5_t2;
  logic                  f5_l1_check;
  logic                  f5_l2_check;
  logic                  f5_l0_hit;
  logic [L0_INDEX_W-1:0] f5_l0_entry;
  logic                  f5_hit0;
  logic                  f5_way0;
  logic                  f5_hit1;
  logic                  f5_way1;
  logic                  f5_l2_hit;
  logic [1:0]            f5_l2_way;
  logic [SLOT_W-1:0]     f5_l2_e1;
  logic [ADDR_W-1:0]     f5_l2_t1;
  logic                  f5_l2_differs;
  logic                  f5_clock;

  clock_gate u_f5_gate (
    .clk         (clk),
    .enable      (f4_valid),
    .test_enable (scan_en),
    .gated_clock (f5_clock)
  );

  always_ff @(posedge f5_clock) begin
    f5_tag <= f4_tag;
    f5_e1 <= f4_e1;
    f5_e2 <= l1_f4_e2;
    f5_l1_check <= f4_l1_check;
    f5_l2_check <= f4_l2_check;
    f5_l0_hit <= f4_l0_hit;
    f5_l0_entry <= f4_l0_entry;
    f5_hit0 <= f4_hit0;
    f5_way0 <= f4_way0;
    f5_hit1 <= l1_f4_hit1;
    f5_way1 <= l1_f4_way1;
    f5_l2_hit <= f4_l2_hit;
    f5_l2_way <= f4_l2_way;
    f5_l2_e1 <= f4_l2_e1;
    f5_l2_differs <= f4_l2_differs;
  end

  address_register u_f5_start (
    .clk         (clk),
    .stage_clock (f5_clock),
    .load        (f4_valid),
    .scan_en     (scan_en),
    .d           (f4_start),
    .q           (f5_start)
  );

  address_register u_f5_t1 (
    .clk         (clk),
    .stage_clock (f5_clock),
    .load        (f4_valid),
    .scan_en     (scan_en),
    .d           (f4_t1),
    .q           (f5_t1)
  );

  address_register u_f5_t2 (
    .clk         (clk),
    .stage_clock (f5_clock),
    .load        (f4_valid),
    .scan_en     (scan_en),
    .d           (l1_f4_t2),
    .q           (f5_t2)
  );

  address_register u_f5_l2_t1 (
    .clk         (clk),
    .stage_clock (f5_clock),
    .load        (f4_valid),
    .scan_en     (scan_en),
    .d           (f4_l2_t1),
    .q           (f5_l2_t1)
  );

  assign l1_override_tag = f5_tag;
  assign l1_override_start = f5_start;
  assign l1_override_e1 = f5_e1;
  assign l1_override_t1 = f5_t1;
  assign l1_override_e2 = f5_e2;
  assign l1_override_t2 = f5_t2;

  // decide level 2 in F5
  logic l2_stands;
  logic meta_load;

  assign l2_stands = f5_l2_check && f5_l2_hit && (!f5_hit0 || !f5_l1_check) && f5_l2_differs;
  assign meta_load = f5_valid && !kill_all;

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_override <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      l2_override <= meta_load && l2_stands;
      meta_valid <= meta_load;
    end
  end

  // register the metadata and the level-2 override
  logic l1_hit0_seen;
  logic l1_hit1_seen;
  logic l2_hit_seen;
  logic meta_clock;

  assign l1_hit0_seen = f5_l1_check && f5_hit0;
  assign l1_hit1_seen = f5_l1_check && f5_hit1;
  assign l2_hit_seen = f5_l2_check && f5_l2_hit;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (meta_load),
    .test_enable (scan_en),
    .gated_clock (meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    meta_tag <= f5_tag;
    meta_l0_hit <= f5_l0_hit;
    meta_l0_entry <= f5_l0_entry;
    meta_l1_hit <= {l1_hit1_seen, l1_hit0_seen};
    meta_l1_way <= {l1_hit1_seen && f5_way1, l1_hit0_seen && f5_way0};
    meta_l2_hit <= l2_hit_seen;
    meta_l2_way <= l2_hit_seen ? f5_l2_way : 2'd0;
    l2_override_e1 <= f5_l2_e1;
  end

  address_register u_override_start (
    .clk         (clk),
    .stage_clock (meta_clock),
    .load        (meta_load),
    .scan_en     (scan_en),
    .d           (f5_start),
    .q           (l2_override_start)
  );

  address_register u_override_t1 (
    .clk         (clk),
    .stage_clock (meta_clock),
    .load        (meta_load),
    .scan_en     (scan_en),
    .d           (f5_l2_t1),
    .q           (l2_override_t1)
  );

endmodule
