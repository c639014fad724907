// Level-0 pair table

module btb_l0
  import btb_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // search port
  input  logic [ADDR_W-1:0]     fa,
  input  logic                  fa_valid,
  input  logic                  enable,
  output logic                  hit,
  output logic [L0_INDEX_W-1:0] hit_entry,
  output logic [SLOT_W-1:0]     hit_e1,
  output logic [ADDR_W-1:0]     hit_t1,
  output logic [SLOT_W-1:0]     hit_e2,
  output logic [ADDR_W-1:0]     hit_t2,

  // requests from the update unit
  input  logic                  request_valid,
  input  logic                  request_pair,
  input  logic [L0_TAG_W-1:0]   request_tag,
  input  logic [SLOT_W-1:0]     request_e1,
  input  logic [ADDR_W-1:0]     request_t1,
  input  logic [SLOT_W-1:0]     request_e2,
  input  logic [ADDR_W-1:0]     request_t2,
  input  logic                  request_block,
  input  logic [L0_INDEX_W-1:0] request_entry
);

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][L0_TAG_W-1:0]   entry_tag;
  logic [ENTRIES-1:0][SLOT_W-1:0]     entry_e1;
  logic [ENTRIES-1:0][ADDR_W-1:0]     entry_t1;
  logic [ENTRIES-1:0][SLOT_W-1:0]     entry_e2;
  logic [ENTRIES-1:0][ADDR_W-1:0]     entry_t2;

  logic                               write_valid;
  logic                               write_set;
  logic [L0_INDEX_W-1:0]              write_entry;
  logic [L0_TAG_W-1:0]                write_tag;
  logic [SLOT_W-1:0]                  write_e1;
  logic [ADDR_W-1:0]                  write_t1;
  logic [SLOT_W-1:0]                  write_e2;
  logic [ADDR_W-1:0]                  write_t2;
  logic [ENTRIES-1:0]                 write_select;

  logic [L0_INDEX_W-1:0]              replace_pointer;

  // search every entry
  logic [ENTRIES-1:0] search_hit;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++)
      search_hit[k] = entry_valid[k] && enable && entry_tag[k] == l0_tag(fa);
  end

  always_comb begin
    hit_entry = '0;
    hit_e1 = '0;
    hit_t1 = '0;
    hit_e2 = '0;
    hit_t2 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      hit_entry |= L0_INDEX_W'(k) & {L0_INDEX_W{search_hit[k]}};
      hit_e1 |= entry_e1[k] & {SLOT_W{search_hit[k]}};
      hit_t1 |= entry_t1[k] & {ADDR_W{search_hit[k]}};
      hit_e2 |= entry_e2[k] & {SLOT_W{search_hit[k]}};
      hit_t2 |= entry_t2[k] & {ADDR_W{search_hit[k]}};
    end
  end

  assign hit = |search_hit;

  // Tags are kept unique by the probe, so a search hits one entry at most.
  search_one_hot: assert property (
    @(posedge clk) disable iff (reset)
    fa_valid |-> (search_hit & (search_hit - 1'b1)) == '0
  );

  // probe the table as it stands after W
  logic [ENTRIES-1:0]    tag_equal;
  logic [ENTRIES-1:0]    probe_match;
  logic [ENTRIES-1:0]    clear_select;
  logic                  bypass_match;
  logic [L0_INDEX_W-1:0] match_entry;
  logic                  found;
  logic [L0_INDEX_W-1:0] pair_entry;
  logic                  allocate;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      write_select[k] = write_valid && write_entry == L0_INDEX_W'(k);
      tag_equal[k] = entry_tag[k] == request_tag;
      probe_match[k] = entry_valid[k] && tag_equal[k] && !write_select[k];
      clear_select[k] = request_entry == L0_INDEX_W'(k);
    end
  end

  assign bypass_match = write_valid && write_set && write_tag == request_tag;

  always_comb begin
    match_entry = '0;
    for (int k = 0; k < ENTRIES; k++)
      match_entry |= L0_INDEX_W'(k) & {L0_INDEX_W{probe_match[k]}};
  end

  assign found = bypass_match || |probe_match;
  assign pair_entry = bypass_match ? write_entry : (found ? match_entry : replace_pointer);
  assign allocate = request_valid && request_pair && !found;

  // check the entry to be invalidated
  logic                  stored_valid;
  logic                  stored_tag_equal;
  logic [ADDR_W-1:0]     stored_t1;
  logic                  clear_in_flight;
  logic                  still_valid;
  logic                  still_equal;
  logic                  clear;

  always_comb begin
    stored_valid = 1'b0;
    stored_tag_equal = 1'b0;
    stored_t1 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      stored_valid |= entry_valid[k] && clear_select[k];
      stored_tag_equal |= tag_equal[k] && clear_select[k];
      stored_t1 |= entry_t1[k] & {ADDR_W{clear_select[k]}};
    end
  end

  assign clear_in_flight = write_valid && write_entry == request_entry;

  always_comb begin
    if (clear_in_flight) begin
      still_valid = write_set;
      still_equal = request_block ? write_t1 == request_t1 : write_tag == request_tag;
    end else begin
      still_valid = stored_valid;
      still_equal = request_block ? stored_t1 == request_t1 : stored_tag_equal;
    end
  end

  assign clear = request_valid && !request_pair && request_entry < L0_INDEX_W'(ENTRIES) && still_valid && still_equal;

  // register the write
  logic write_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (request_valid && request_pair) || clear;
    end
  end

  // Write set, write entry and the replacement pointer only move on a
  // request. The pointer has a reset, so reset opens their gate too.
  logic request_enable;
  logic request_clock;

  assign request_enable = request_valid;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable || reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_set <= request_pair;
    write_entry <= request_pair ? pair_entry : request_entry;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request_valid && request_pair),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_tag <= request_tag;
    write_e1 <= request_e1;
    write_t1 <= request_t1;
    write_e2 <= request_e2;
    write_t2 <= request_t2;
  end

  // advance the replacement pointer
  always_ff @(posedge request_clock) begin
    if (reset)
      replace_pointer <= '0;
    else if (allocate)
      replace_pointer <= replace_pointer == L0_INDEX_W'(ENTRIES - 1) ? '0 : replace_pointer + 1'b1;
  end

  // clear or set the valid bits
  // Reset opens their gate, so that the synchronous clear always lands.
  logic valid_enable;
  logic valid_clock;

  assign valid_enable = write_valid;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable || reset),
    .test_enable (scan_en),
    .gated_clock (valid_clock)
  );

  // store the entries
  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic entry_clock;

    always_ff @(posedge valid_clock) begin
      if (reset)
        entry_valid[k] <= 1'b0;
      else if (write_select[k])
        entry_valid[k] <= write_set;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[k] && write_set),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [L0_TAG_W-1:0] tag;
    logic [SLOT_W-1:0]   e1;
    logic [ADDR_W-1:0]   t1;
    logic [SLOT_W-1:0]   e2;
    logic [ADDR_W-1:0]   t2;

    always_ff @(posedge entry_clock) begin
      tag <= write_tag;
      e1 <= write_e1;
      t1 <= write_t1;
      e2 <= write_e2;
      t2 <= write_t2;
    end

    assign entry_tag[k] = tag;
    assign entry_e1[k] = e1;
    assign entry_t1[k] = t1;
    assign entry_e2[k] = e2;
    assign entry_t2[k] = t2;
  end

endmodule
