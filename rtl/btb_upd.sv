// Update unit

module btb_upd
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_next,
  input  logic                  scan_en,

  // update port
  input  logic                  up_valid,
  output logic                  up_ready,
  input  logic [UP_W-1:0]       up_data,

  // scrub
  output logic                  scrub_running,
  output logic [7:0]            scrub_row,

  // level-1 writes
  output logic [1:0]            copy_a_ways,
  output logic [7:0]            copy_a_row,
  output logic [ENTRY_W-1:0]    copy_a_data,
  output logic [1:0]            copy_b_ways,
  output logic [7:0]            copy_b_row,
  output logic [ENTRY_W-1:0]    copy_b_data,

  // level-2 requests
  output logic                  push_valid,
  output logic [1:0]            push_bank,
  output logic                  push_invalidate,
  output logic [7:0]            push_row,
  output logic [PTAG_W-1:0]     push_tag,
  output logic [SLOT_W-1:0]     push_slot,
  output logic [2:0]            push_type,
  output logic [ADDR_W-1:0]     push_target,

  // level-0 requests
  output logic                  l0_valid,
  output logic                  l0_pair,
  output logic [L0_TAG_W-1:0]   l0_tag_key,
  output logic [SLOT_W-1:0]     l0_e1,
  output logic [ADDR_W-1:0]     l0_t1,
  output logic [SLOT_W-1:0]     l0_e2,
  output logic [ADDR_W-1:0]     l0_t2,
  output logic                  l0_block,
  output logic [L0_INDEX_W-1:0] l0_entry,

  // events
  output logic                  update_event
);

  logic                  scrub_done;

  // capture the update
  logic                  captured;
  logic [ADDR_W-1:0]     start;
  logic [SLOT_W-1:0]     slot;
  logic [ADDR_W-1:0]     target;
  logic [2:0]            branch_type;
  logic                  taken;
  logic                  mispredicted;
  logic                  block;
  logic                  l0_hit;
  logic [L0_INDEX_W-1:0] l0_hit_entry;
  logic                  l1_hit;
  logic                  l1_way;
  logic                  l2_hit;
  logic                  capture_clock;

  always_ff @(posedge clk) begin
    if (reset)
      captured <= 1'b0;
    else
      captured <= up_valid && scrub_done;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (up_valid && scrub_done),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    start <= up_data[UP_START_HI:UP_START_LO];
    slot <= up_data[UP_SLOT_HI:UP_SLOT_LO];
    target <= up_data[UP_TARGET_HI:UP_TARGET_LO];
    branch_type <= up_data[UP_TYPE_HI:UP_TYPE_LO];
    taken <= up_data[UP_TAKEN];
    mispredicted <= up_data[UP_MISPREDICTED];
    block <= up_data[UP_BLOCK];
    l0_hit <= up_data[UP_L0_HIT];
    l0_hit_entry <= up_data[UP_L0_ENTRY_HI:UP_L0_ENTRY_LO];
    l1_hit <= up_data[UP_L1_HIT];
    l1_way <= up_data[UP_L1_WAY];
    l2_hit <= up_data[UP_L2_HIT];
  end

  assign update_event = captured;

  // decode the update
  logic allocate;
  logic invalidate;
  logic learn;

  assign allocate = captured && taken && (mispredicted || !l1_hit);
  assign invalidate = captured && !taken && mispredicted;
  assign learn = captured && taken && !block && !l2_hit;

  // track the scrub
  logic scrub_continues;

  assign scrub_running = !scrub_done;
  assign scrub_continues = scrub_running && copy_a_row != 8'(SCRUB_ROWS - 1);

  // up_ready has a register of its own, so that the port's path carries no internal load.
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_done <= 1'b0;
    end else if (scrub_running && copy_a_row == 8'(SCRUB_ROWS - 1)) begin
      scrub_done <= 1'b1;
    end
  end

  // Clear up_ready from the synchronizer's output, a stage ahead of reset,
  // so that the port closes at the edge at which the reset starts to act.
  always_ff @(posedge clk) begin
    if (reset || reset_next)
      up_ready <= 1'b0;
    else if (scrub_running && copy_a_row == 8'(SCRUB_ROWS - 1))
      up_ready <= 1'b1;
  end

  // register the level-1 write, whose row is the scrub row while the scrub runs
  logic                      toggle;
  logic                      l1_alloc_way;
  logic [1:0]                write_ways;
  logic                      copy_a_clear;
  logic [ENTRY_W-2:0]        copy_a_entry;
  logic                      entry_clock;

  assign l1_alloc_way = l1_hit ? l1_way : toggle;

  always_comb begin
    write_ways = 2'b00;
    if (allocate)
      write_ways[l1_alloc_way] = 1'b1;
    else if (invalidate && l1_hit)
      write_ways[l1_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
      copy_a_ways <= 2'b11;
      copy_a_clear <= 1'b1;
    end else begin
      if (allocate && !l1_hit)
        toggle <= !toggle;
      copy_a_ways <= scrub_continues ? 2'b11 : write_ways;
      copy_a_clear <= scrub_continues || !allocate;
    end
  end

  // The row follows the scrub, or the captured update a cycle after it is
  // taken. It has a reset, so reset opens its gate too.
  logic row_enable;
  logic row_clock;

  assign row_enable = scrub_running || captured;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable || reset),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (reset)
      copy_a_row <= '0;
    else
      copy_a_row <= scrub_running ? copy_a_row + 1'b1 : start[11:4];
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock)
    copy_a_entry <= {branch_type, slot, l1_tag(start), target};

  assign scrub_row = copy_a_row;
  assign copy_a_data = copy_a_clear ? '0 : {1'b1, copy_a_entry};

  // delay the write two cycles for copy B
  logic [1:0]         delay_ways;
  logic [7:0]         delay_row;
  logic               delay_clear;
  logic [ENTRY_W-2:0] delay_entry;
  logic               copy_b_clear;
  logic [ENTRY_W-2:0] copy_b_entry;
  logic               delay_clock;
  logic               copy_b_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_ways <= 2'b00;
      copy_b_ways <= 2'b00;
    end else begin
      delay_ways <= copy_a_ways;
      copy_b_ways <= delay_ways;
    end
  end

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (|copy_a_ways),
    .test_enable (scan_en),
    .gated_clock (delay_clock)
  );

  clock_gate u_copy_b_gate (
    .clk         (clk),
    .enable      (|delay_ways),
    .test_enable (scan_en),
    .gated_clock (copy_b_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_row <= copy_a_row;
    delay_clear <= copy_a_clear;
    delay_entry <= copy_a_entry;
  end

  always_ff @(posedge copy_b_clock) begin
    copy_b_row <= delay_row;
    copy_b_clear <= delay_clear;
    copy_b_entry <= delay_entry;
  end

  assign copy_b_data = copy_b_clear ? '0 : {1'b1, copy_b_entry};

  // push the level-2 request at the end of U1
  assign push_valid = allocate || learn || invalidate;
  assign push_bank = start[5:4];
  assign push_invalidate = invalidate;
  assign push_row = start[13:6];
  assign push_tag = l2_tag(start);
  assign push_slot = slot;
  assign push_type = branch_type;
  assign push_target = target;

  // join two taken updates
  logic              kept_valid;
  logic [ADDR_W-1:0] kept_start;
  logic [SLOT_W-1:0] kept_slot;
  logic [ADDR_W-1:0] kept_target;
  logic              joins;
  logic              clears;
  logic              kept_clock;
  logic              request_clock;

  assign joins = captured && taken && kept_valid && start == kept_target;
  assign clears = invalidate && l0_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_valid <= 1'b0;
      l0_valid <= 1'b0;
    end else begin
      if (captured && taken)
        kept_valid <= !joins;
      else if (invalidate)
        kept_valid <= 1'b0;
      l0_valid <= joins || clears;
    end
  end

  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (captured && taken && !joins),
    .test_enable (scan_en),
    .gated_clock (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_start <= start;
    kept_slot <= slot;
    kept_target <= target;
  end

  // register the level-0 request
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (joins || clears),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    l0_pair <= joins;
    l0_tag_key <= joins ? l0_tag(kept_start) : l0_tag(start);
    l0_e1 <= kept_slot;
    l0_t1 <= start;
    l0_e2 <= slot;
    l0_t2 <= target;
    l0_block <= block;
    l0_entry <= l0_hit_entry;
  end

endmodule
