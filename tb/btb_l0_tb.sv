// Level-0 table testbench

`timescale 1ns/1ps

module btb_l0_tb;
  import btb_pkg::*;

  localparam int ENTRIES = 96;
  localparam logic [ADDR_W-L0_TAG_W-1:0] UPPER = 30'h2B3C_4D5E;

  typedef struct packed {
    logic [SLOT_W-1:0] e1;
    logic [ADDR_W-1:0] t1;
    logic [SLOT_W-1:0] e2;
    logic [ADDR_W-1:0] t2;
  } pair_t;

  // clock
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  // design ports
  logic                  reset = 1'b1;
  logic [ADDR_W-1:0]     fa = '0;
  logic                  fa_valid = 1'b0;
  logic                  enable = 1'b1;
  logic                  hit;
  logic [L0_INDEX_W-1:0] hit_entry;
  logic [SLOT_W-1:0]     hit_e1;
  logic [ADDR_W-1:0]     hit_t1;
  logic [SLOT_W-1:0]     hit_e2;
  logic [ADDR_W-1:0]     hit_t2;
  logic                  request_valid = 1'b0;
  logic                  request_pair = 1'b0;
  logic [L0_TAG_W-1:0]   request_tag = '0;
  logic [SLOT_W-1:0]     request_e1 = '0;
  logic [ADDR_W-1:0]     request_t1 = '0;
  logic [SLOT_W-1:0]     request_e2 = '0;
  logic [ADDR_W-1:0]     request_t2 = '0;
  logic                  request_block = 1'b0;
  logic [L0_INDEX_W-1:0] request_entry = '0;

  btb_l0 #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .fa            (fa),
    .fa_valid      (fa_valid),
    .enable        (enable),
    .hit           (hit),
    .hit_entry     (hit_entry),
    .hit_e1        (hit_e1),
    .hit_t1        (hit_t1),
    .hit_e2        (hit_e2),
    .hit_t2        (hit_t2),
    .request_valid (request_valid),
    .request_pair  (request_pair),
    .request_tag   (request_tag),
    .request_e1    (request_e1),
    .request_t1    (request_t1),
    .request_e2    (request_e2),
    .request_t2    (request_t2),
    .request_block (request_block),
    .request_entry (request_entry)
  );

  // reference table
  logic                model_valid [ENTRIES];
  logic [L0_TAG_W-1:0] model_tag [ENTRIES];
  pair_t               model_pair [ENTRIES];
  int                  model_pointer = 0;
  logic [L0_TAG_W-1:0] written_tag [64];
  int                  written_count = 0;

  function automatic int model_find(logic [L0_TAG_W-1:0] tag);
    for (int k = 0; k < ENTRIES; k++)
      if (model_valid[k] && model_tag[k] == tag)
        return k;
    return -1;
  endfunction

  function automatic logic [ADDR_W-1:0] address(logic [L0_TAG_W-1:0] tag);
    return {UPPER, tag};
  endfunction

  function automatic pair_t pair_of(int n);
    pair_t pair;
    pair.e1 = SLOT_W'(n + 1);
    pair.t1 = {14'(n), 32'(n * 32'h9E37_79B1)};
    pair.e2 = SLOT_W'(n * 7 + 3);
    pair.t2 = {14'(n ^ 14'h2AAA), 32'(n * 32'h85EB_CA6B)};
    return pair;
  endfunction

  // stop at the first mismatch
  // BENCH FAIL is printed ahead of $error because Verilator stops on $error.
  task automatic fail(string why);
    $display("l0: cycle %0d: %s", cycle, why);
    $display("BENCH FAIL");
    $error("level-0 table mismatch in cycle %0d", cycle);
    $finish;
  endtask

  task automatic step(string what);
    $display("l0: cycle %0d: %s", cycle, what);
  endtask

  // advance one cycle
  // Inputs change 1 ns after the rising edge, while the clock-gate latches are closed.
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      cycle++;
      request_valid = 1'b0;
      request_pair = 1'b0;
      fa_valid = 1'b0;
    end
  endtask

  // issue requests for this cycle
  task automatic write_pair(logic [L0_TAG_W-1:0] tag, pair_t pair);
    int k;
    request_valid = 1'b1;
    request_pair = 1'b1;
    request_tag = tag;
    {request_e1, request_t1, request_e2, request_t2} = pair;
    request_block = 1'b0;
    request_entry = '0;
    written_tag[written_count] = tag;
    written_count++;
    k = model_find(tag);
    if (k < 0) begin
      k = model_pointer;
      model_pointer = model_pointer == ENTRIES - 1 ? 0 : model_pointer + 1;
    end
    model_valid[k] = 1'b1;
    model_tag[k] = tag;
    model_pair[k] = pair;
  endtask

  task automatic invalidate(int entry, logic block, logic [ADDR_W-1:0] start);
    request_valid = 1'b1;
    request_pair = 1'b0;
    request_tag = l0_tag(start);
    request_t1 = start;
    request_block = block;
    request_entry = L0_INDEX_W'(entry);
    if (entry < ENTRIES && model_valid[entry])
      if (block ? model_pair[entry].t1 == start : model_tag[entry] == l0_tag(start))
        model_valid[entry] = 1'b0;
  endtask

  // search and compare
  task automatic expect_search(logic [ADDR_W-1:0] search_address, logic expect_hit,
                               int expect_entry, pair_t expect_pair);
    pair_t seen;
    fa = search_address;
    fa_valid = 1'b1;
    #1;
    seen = {hit_e1, hit_t1, hit_e2, hit_t2};
    if (!expect_hit) begin
      expect_entry = 0;
      expect_pair = '0;
    end
    if (hit !== expect_hit || hit_entry !== L0_INDEX_W'(expect_entry) || seen !== expect_pair)
      fail($sformatf("search of tag %h: hit %b entry %0d pair %h, expected hit %b entry %0d pair %h",
                     l0_tag(search_address), hit, hit_entry, seen,
                     expect_hit, expect_entry, expect_pair));
  endtask

  task automatic expect_model(logic [L0_TAG_W-1:0] tag);
    int k = model_find(tag);
    if (k < 0)
      expect_search(address(tag), 1'b0, 0, '0);
    else
      expect_search(address(tag), 1'b1, k, model_pair[k]);
  endtask

  task automatic expect_stored(logic [L0_TAG_W-1:0] tag, int entry, pair_t pair);
    if (model_find(tag) != entry)
      fail($sformatf("reference table holds tag %h in entry %0d, not %0d",
                     tag, model_find(tag), entry));
    expect_search(address(tag), 1'b1, entry, pair);
  endtask

  // sweep every stored tag, one search a cycle
  task automatic check_table();
    for (int k = 0; k < ENTRIES; k++)
      if (model_valid[k]) begin
        expect_model(model_tag[k]);
        tick();
      end
  endtask

  // Two entries with one tag show at the outputs only as an OR of both.
  // Clear the expected entry and search the tag again to find a second one.
  task automatic expect_single(logic [L0_TAG_W-1:0] tag);
    int k = model_find(tag);
    invalidate(k, 1'b0, address(tag));
    tick(2);
    expect_search(address(tag), 1'b0, 0, '0);
    tick();
  endtask

  // run the steps
  logic [L0_TAG_W-1:0] tag;
  pair_t               old_pair;
  int                  entry;
  int                  first_entry;

  initial begin
    for (int k = 0; k < ENTRIES; k++)
      model_valid[k] = 1'b0;

    // reset, then search an empty table
    step("reset");
    tick(4);
    reset = 1'b0;
    tick();
    step("search 17 tags after reset, all miss");
    for (int n = 0; n < 16; n++) begin
      expect_search(address(16'(n * 16'h1111 + n)), 1'b0, 0, '0);
      tick();
    end
    expect_search(address(16'hFFFF), 1'b0, 0, '0);
    tick();

    // allocate distinct pairs
    step("allocate six pairs in consecutive cycles");
    for (int n = 0; n < 6; n++) begin
      write_pair(16'h1000 + 16'(n * 16'h0101), pair_of(n));
      tick();
    end
    tick();
    step("search the six pairs");
    for (int n = 0; n < 6; n++) begin
      expect_stored(16'h1000 + 16'(n * 16'h0101), n, pair_of(n));
      tick();
    end
    step("rewrite pair 2 with new contents");
    write_pair(16'h1202, pair_of(20));
    tick(2);
    expect_stored(16'h1202, 2, pair_of(20));
    tick();
    step("search with the table disabled");
    enable = 1'b0;
    expect_search(address(16'h1303), 1'b0, 0, '0);
    tick();
    enable = 1'b1;
    check_table();

    // same pair in two consecutive cycles
    tag = 16'h5A5A;
    first_entry = model_pointer;
    step($sformatf("allocate tag %h in two consecutive cycles", tag));
    write_pair(tag, pair_of(30));
    tick();
    write_pair(tag, pair_of(31));
    tick(2);
    step("search it, one entry with the second contents");
    expect_stored(tag, first_entry, pair_of(31));
    tick();
    step("allocate a new pair, it takes the next entry");
    write_pair(16'h6000, pair_of(32));
    tick(2);
    expect_stored(16'h6000, first_entry + 1, pair_of(32));
    tick();
    step($sformatf("clear entry %0d, tag %h must miss", first_entry, tag));
    expect_single(tag);

    // same pair in three consecutive cycles
    tag = 16'hC3C3;
    first_entry = model_pointer;
    step($sformatf("allocate tag %h in three consecutive cycles", tag));
    for (int n = 40; n < 43; n++) begin
      write_pair(tag, pair_of(n));
      tick();
    end
    tick();
    step("search it, one entry with the third contents");
    expect_stored(tag, first_entry, pair_of(42));
    tick();
    write_pair(16'h6100, pair_of(43));
    tick(2);
    expect_stored(16'h6100, first_entry + 1, pair_of(43));
    tick();
    step($sformatf("clear entry %0d, tag %h must miss", first_entry, tag));
    expect_single(tag);

    // invalidate right behind a pair write
    tag = 16'h7070;
    entry = model_pointer;
    step($sformatf("allocate tag %h, then clear its entry by tag in the next cycle", tag));
    write_pair(tag, pair_of(50));
    tick();
    invalidate(entry, 1'b0, address(tag));
    tick(2);
    expect_search(address(tag), 1'b0, 0, '0);
    tick();

    tag = 16'h7171;
    entry = model_pointer;
    old_pair = pair_of(51);
    step($sformatf("allocate tag %h, then clear its entry by t1 in the next cycle", tag));
    write_pair(tag, old_pair);
    tick();
    invalidate(entry, 1'b1, old_pair.t1);
    tick(2);
    expect_search(address(tag), 1'b0, 0, '0);
    tick();

    tag = 16'h1202;
    entry = model_find(tag);
    step($sformatf("rewrite tag %h, then clear by its old t1, which must be ignored", tag));
    old_pair = model_pair[entry];
    write_pair(tag, pair_of(52));
    tick();
    invalidate(entry, 1'b1, old_pair.t1);
    tick(2);
    expect_stored(tag, entry, pair_of(52));
    tick();

    tag = 16'h1303;
    entry = model_find(tag);
    first_entry = model_pointer;
    step($sformatf("clear tag %h, then write it in the next cycle, it takes a new entry", tag));
    invalidate(entry, 1'b0, address(tag));
    tick();
    write_pair(tag, pair_of(53));
    tick(2);
    expect_stored(tag, first_entry, pair_of(53));
    tick();
    check_table();

    // search during a write
    tag = 16'h1404;
    entry = model_find(tag);
    old_pair = model_pair[entry];
    step($sformatf("rewrite tag %h and search it in the probe, write and next cycles", tag));
    write_pair(tag, pair_of(60));
    expect_search(address(tag), 1'b1, entry, old_pair);
    tick();
    expect_search(address(tag), 1'b1, entry, old_pair);
    tick();
    expect_search(address(tag), 1'b1, entry, pair_of(60));
    tick();

    tag = 16'h8080;
    step($sformatf("allocate tag %h and search it in the same cycles", tag));
    write_pair(tag, pair_of(61));
    entry = model_find(tag);
    expect_search(address(tag), 1'b0, 0, '0);
    tick();
    expect_search(address(tag), 1'b0, 0, '0);
    tick();
    expect_search(address(tag), 1'b1, entry, pair_of(61));
    tick();

    step($sformatf("clear tag %h and search it in the same cycles", tag));
    invalidate(entry, 1'b0, address(tag));
    expect_search(address(tag), 1'b1, entry, pair_of(61));
    tick();
    expect_search(address(tag), 1'b1, entry, pair_of(61));
    tick();
    expect_search(address(tag), 1'b0, 0, '0);
    tick();

    // clear the table and check that no tag is left
    step("clear every entry, then search every tag written");
    for (int k = 0; k < ENTRIES; k++)
      if (model_valid[k]) begin
        invalidate(k, 1'b0, address(model_tag[k]));
        tick();
      end
    tick();
    for (int n = 0; n < written_count; n++) begin
      expect_search(address(written_tag[n]), 1'b0, 0, '0);
      tick();
    end

    $display("BENCH PASS");
    $finish;
  end

  // bound the run
  initial begin
    #20us;
    fail("timed out");
  end

endmodule
