// Lubango-BTB testbench

`timescale 1ns/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

module btb_tb;
  import btb_pkg::*;
  import btb_tb_pkg::*;

  localparam int REG_HALF_PS = 5000;
  localparam int REG_OFFSET_PS = 3300;
  localparam int MIN_CORE_RESET = 64;
  localparam int MIN_PORT_RESET = 8;
  localparam int L0_ENTRIES_BENCH = 96;

  // run control
  string  test_name;
  int     seed;
  longint cycle_limit;
  int     period_ps;
  int     clk_low_ps;

  // clocks
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  logic   clocks_on = 1'b1;
  logic   finished = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  // inputs, shared by the design and the model
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fe_redirect_valid = 1'b0;
  logic [47:0]  fe_redirect_addr = '0;
  logic [3:0]   fe_redirect_tag = '0;
  logic         up_valid = 1'b0;
  logic [127:0] up_data = '0;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // design outputs
  logic         d_fe_blk0_valid, d_fe_blk1_valid, d_fe_flush_valid, d_fe_meta_valid;
  logic [47:0]  d_fe_blk0_addr, d_fe_blk1_addr;
  logic [3:0]   d_fe_blk0_end, d_fe_blk1_end, d_fe_pair_tag, d_fe_flush_tag, d_fe_meta_tag;
  logic         d_fe_meta_l0_hit, d_fe_meta_l2_hit;
  logic [6:0]   d_fe_meta_l0_entry;
  logic [1:0]   d_fe_meta_l1_hit, d_fe_meta_l1_way, d_fe_meta_l2_way;
  logic         d_up_ready, d_rp_ack;
  logic [31:0]  d_rp_rdata;
  logic [7:0]   d_scan_out;

  // model outputs
  logic         m_fe_blk0_valid, m_fe_blk1_valid, m_fe_flush_valid, m_fe_meta_valid;
  logic [47:0]  m_fe_blk0_addr, m_fe_blk1_addr;
  logic [3:0]   m_fe_blk0_end, m_fe_blk1_end, m_fe_pair_tag, m_fe_flush_tag, m_fe_meta_tag;
  logic         m_fe_meta_l0_hit, m_fe_meta_l2_hit;
  logic [6:0]   m_fe_meta_l0_entry;
  logic [1:0]   m_fe_meta_l1_hit, m_fe_meta_l1_way, m_fe_meta_l2_way;
  logic         m_up_ready, m_rp_ack;
  logic [31:0]  m_rp_rdata;
  logic [7:0]   m_scan_out;

  btb dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .fe_redirect_valid(fe_redirect_valid), .fe_redirect_addr(fe_redirect_addr),
    .fe_redirect_tag(fe_redirect_tag),
    .fe_blk0_valid(d_fe_blk0_valid), .fe_blk0_addr(d_fe_blk0_addr), .fe_blk0_end(d_fe_blk0_end),
    .fe_blk1_valid(d_fe_blk1_valid), .fe_blk1_addr(d_fe_blk1_addr), .fe_blk1_end(d_fe_blk1_end),
    .fe_pair_tag(d_fe_pair_tag), .fe_flush_valid(d_fe_flush_valid), .fe_flush_tag(d_fe_flush_tag),
    .fe_meta_valid(d_fe_meta_valid), .fe_meta_tag(d_fe_meta_tag),
    .fe_meta_l0_hit(d_fe_meta_l0_hit), .fe_meta_l0_entry(d_fe_meta_l0_entry),
    .fe_meta_l1_hit(d_fe_meta_l1_hit), .fe_meta_l1_way(d_fe_meta_l1_way),
    .fe_meta_l2_hit(d_fe_meta_l2_hit), .fe_meta_l2_way(d_fe_meta_l2_way),
    .up_valid(up_valid), .up_ready(d_up_ready), .up_data(up_data),
    .rp_req(rp_req), .rp_ack(d_rp_ack), .rp_write(rp_write), .rp_addr(rp_addr),
    .rp_wdata(rp_wdata), .rp_rdata(d_rp_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(d_scan_out)
  );

  btb_model #(
    .L0_ENTRIES (L0_ENTRIES_BENCH)
  ) model (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .fe_redirect_valid(fe_redirect_valid), .fe_redirect_addr(fe_redirect_addr),
    .fe_redirect_tag(fe_redirect_tag),
    .fe_blk0_valid(m_fe_blk0_valid), .fe_blk0_addr(m_fe_blk0_addr), .fe_blk0_end(m_fe_blk0_end),
    .fe_blk1_valid(m_fe_blk1_valid), .fe_blk1_addr(m_fe_blk1_addr), .fe_blk1_end(m_fe_blk1_end),
    .fe_pair_tag(m_fe_pair_tag), .fe_flush_valid(m_fe_flush_valid), .fe_flush_tag(m_fe_flush_tag),
    .fe_meta_valid(m_fe_meta_valid), .fe_meta_tag(m_fe_meta_tag),
    .fe_meta_l0_hit(m_fe_meta_l0_hit), .fe_meta_l0_entry(m_fe_meta_l0_entry),
    .fe_meta_l1_hit(m_fe_meta_l1_hit), .fe_meta_l1_way(m_fe_meta_l1_way),
    .fe_meta_l2_hit(m_fe_meta_l2_hit), .fe_meta_l2_way(m_fe_meta_l2_way),
    .up_valid(up_valid), .up_ready(m_up_ready), .up_data(up_data),
    .rp_req(rp_req), .rp_ack(m_rp_ack), .rp_write(rp_write), .rp_addr(rp_addr),
    .rp_wdata(rp_wdata), .rp_rdata(m_rp_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(m_scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks

  // generate clk from +period_ns and reg_clk at 10 ns
  // Both clocks lie on the 1 ps grid and would meet every 10,000 clk cycles, so a
  // reg_clk edge that would fall on a clk edge is moved 1 ps later.
  initial begin
    real    period_ns;
    longint now_ps;
    longint edge_ps;
    longint nominal_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ps = period_ps - period_ps / 2;
    fork
      while (clocks_on) begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        #((period_ps - clk_low_ps) / 1000.0) clk = 1'b0;
      end
      begin
        now_ps = 0;
        nominal_ps = REG_OFFSET_PS;
        while (clocks_on) begin
          edge_ps = nominal_ps;
          while (edge_ps % period_ps == 0 || (edge_ps - clk_low_ps) % period_ps == 0)
            edge_ps++;
          #((edge_ps - now_ps) / 1000.0);
          now_ps = edge_ps;
          reg_clk = !reg_clk;
          nominal_ps += REG_HALF_PS;
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // ------------------------------------------------------------------
  // Failure and random numbers

  logic failed = 1'b0;

  task automatic fail(string why);
    if (!failed) begin
      $display("cycle %0d: %s", cycle, why);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int n);
    return int'(random32() % n);
  endfunction

  // The corner tests draw from a state of their own. The shared state above feeds
  // idle inputs in every cycle of every run, so an extra draw from it would move
  // the traffic of the other runs.
  logic [63:0] corner_state = 64'hD6E8_FEB8_6659_FD93;

  function automatic int unsigned corner_random32();
    corner_state ^= corner_state << 13;
    corner_state ^= corner_state >> 7;
    corner_state ^= corner_state << 17;
    return corner_state[31:0];
  endfunction

  function automatic int corner_below(int n);
    return int'(corner_random32() % n);
  endfunction

  // ------------------------------------------------------------------
  // Reset tracking, in cycles of each clock

  logic   compare_core = 1'b0;
  logic   compare_port = 1'b0;
  longint core_fall = 0;
  longint core_rise = -1000;
  logic   core_pin = 1'b0;
  longint port_fall = 0;
  longint port_rise = -1000;
  logic   port_pin = 1'b0;

  // redirects go out from the latest exit lag on
  function automatic logic core_accepts();
    return core_pin && cycle >= core_rise + 4;
  endfunction

  function automatic logic port_accepts();
    return port_pin && reg_cycle >= port_rise + 4;
  endfunction

  // change rst_n between clk edges
  task automatic set_core_reset(logic value);
    @(negedge clk);
    #0.2;
    rst_n = value;
    core_pin = value;
    if (value)
      core_rise = cycle;
    else
      core_fall = cycle;
  endtask

  // change reg_rst_n between reg_clk edges
  task automatic set_port_reset(logic value);
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = value;
    port_pin = value;
    if (value)
      port_rise = reg_cycle;
    else
      port_fall = reg_cycle;
  endtask

  // ------------------------------------------------------------------
  // Comparison with the model

  logic pair_known = 1'b0;
  logic meta_known = 1'b0;
  logic rdata_known = 1'b0;

  task automatic compare(string name, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected && !failed) begin
      $display("cycle %0d: %s expected %0h seen %0h", cycle, name, expected, seen);
      $display("model  pair %0d %0h/%0d %0h/%0d tag %0d flush %0d, meta %0d tag %0d, rp_ack %0d, address %04h",
               m_fe_blk0_valid, m_fe_blk0_addr, m_fe_blk0_end, m_fe_blk1_addr, m_fe_blk1_end,
               m_fe_pair_tag, m_fe_flush_valid, m_fe_meta_valid, m_fe_meta_tag, m_rp_ack, rp_addr);
      $display("design pair %0d %0h/%0d %0h/%0d tag %0d flush %0d, meta %0d tag %0d, rp_ack %0d",
               d_fe_blk0_valid, d_fe_blk0_addr, d_fe_blk0_end, d_fe_blk1_addr, d_fe_blk1_end,
               d_fe_pair_tag, d_fe_flush_valid, d_fe_meta_valid, d_fe_meta_tag, d_rp_ack);
      fail("output mismatch");
    end
  endtask

  task automatic compare_core_outputs();
    compare("fe_blk0_valid", 64'(d_fe_blk0_valid), 64'(m_fe_blk0_valid));
    compare("fe_blk1_valid", 64'(d_fe_blk1_valid), 64'(m_fe_blk1_valid));
    compare("fe_flush_valid", 64'(d_fe_flush_valid), 64'(m_fe_flush_valid));
    compare("fe_meta_valid", 64'(d_fe_meta_valid), 64'(m_fe_meta_valid));
    compare("up_ready", 64'(d_up_ready), 64'(m_up_ready));
    // scan_out is not compared, because the chains stitched after placement drive it in the netlist
    if (!core_pin) begin
      pair_known = 1'b0;
      meta_known = 1'b0;
    end else begin
      if (m_fe_blk0_valid)
        pair_known = 1'b1;
      if (m_fe_meta_valid)
        meta_known = 1'b1;
    end
    if (pair_known) begin
      compare("fe_blk0_addr", 64'(d_fe_blk0_addr), 64'(m_fe_blk0_addr));
      compare("fe_blk0_end", 64'(d_fe_blk0_end), 64'(m_fe_blk0_end));
      compare("fe_blk1_addr", 64'(d_fe_blk1_addr), 64'(m_fe_blk1_addr));
      compare("fe_blk1_end", 64'(d_fe_blk1_end), 64'(m_fe_blk1_end));
      compare("fe_pair_tag", 64'(d_fe_pair_tag), 64'(m_fe_pair_tag));
      compare("fe_flush_tag", 64'(d_fe_flush_tag), 64'(m_fe_flush_tag));
    end
    if (meta_known) begin
      compare("fe_meta_tag", 64'(d_fe_meta_tag), 64'(m_fe_meta_tag));
      compare("fe_meta_l0_hit", 64'(d_fe_meta_l0_hit), 64'(m_fe_meta_l0_hit));
      compare("fe_meta_l1_hit", 64'(d_fe_meta_l1_hit), 64'(m_fe_meta_l1_hit));
      compare("fe_meta_l2_hit", 64'(d_fe_meta_l2_hit), 64'(m_fe_meta_l2_hit));
      compare("fe_meta_l0_entry", 64'(d_fe_meta_l0_entry), 64'(m_fe_meta_l0_entry));
      compare("fe_meta_l1_way", 64'(d_fe_meta_l1_way), 64'(m_fe_meta_l1_way));
      compare("fe_meta_l2_way", 64'(d_fe_meta_l2_way), 64'(m_fe_meta_l2_way));
    end
  endtask

  // ------------------------------------------------------------------
  // The bench's own record of the fetch stream

  longint  seen_cycle [16];
  logic    seen_valid [16];
  addr_t   seen_addr0 [16];
  logic [3:0] seen_end0 [16];
  addr_t   seen_addr1 [16];
  logic [3:0] seen_end1 [16];
  meta_t   seen_meta [16];

  logic    expect_tag_valid = 1'b0;
  logic [3:0] expect_tag;
  longint  last_pair_cycle = -1;
  longint  redirect_cycle = -1000;
  addr_t   redirect_target;
  logic [3:0] redirect_tag;
  longint  reset_state_from = 1 << 40;
  addr_t   last_flush_addr0;
  logic [3:0] last_flush_end0;
  logic    last_flush_both;

  // tags of the pairs the fetch unit holds, oldest first
  logic [3:0] live [$];

  // figures
  int      max_l0_loop = -1;
  int      max_l1_pair = -1;
  int      max_l2_override = -1;
  longint  count_pairs = 0;
  longint  count_l1_overrides = 0;
  longint  count_l2_overrides = 0;
  longint  count_meta = 0;
  longint  count_updates = 0;
  longint  count_redirects = 0;
  int      l1_unchecked_checks = 0;
  int      l0_alloc_off_checks = 0;

  // CONTROL writes, and the cycles with L0_ALLOC_OFF set
  int      control_writes = 0;
  int      control_writes_alloc_off = 0;
  int      random_control_writes = 0;
  int      random_control_writes_alloc_off = 0;
  longint  alloc_off_cycles = 0;
  longint  alloc_off_stretch = 0;
  longint  alloc_off_longest = 0;
  logic    alloc_off_changed = 1'b0;
  int      alloc_off_met_at = 0;
  int      alloc_off_met_after = 0;

  // copy-A writes by cycle, and the cycles in which L1_UNCHECKED should move
  logic    copy_a_write [64] = '{default: 1'b0};
  logic    record_l1_lost = 1'b0;
  longint  l1_lost_at [$];

  // measurement window
  logic    window_on = 1'b0;
  longint  window_cycles = 0;
  longint  window_blocks = 0;
  longint  window_updates = 0;
  longint  window_flushes = 0;

  function automatic int find_live(logic [3:0] tag);
    for (int i = live.size() - 1; i >= 0; i--)
      if (live[i] == tag)
        return i;
    return -1;
  endfunction

  // record the outputs of this cycle and check them against the specification
  task automatic observe_core();
    logic [3:0] tag;
    int         latency;
    int         position;
    logic       pair_probe;

    if (d_fe_flush_valid && !d_fe_blk0_valid)
      fail("fe_flush_valid without fe_blk0_valid");
    if (d_fe_blk1_valid && !d_fe_blk0_valid)
      fail("fe_blk1_valid without fe_blk0_valid");

    // reset state at the ports
    if (cycle >= reset_state_from &&
        (d_fe_blk0_valid || d_fe_meta_valid || d_up_ready))
      fail("outputs not in the reset state during a core reset");

    // up_ready rises exactly once the scrub is over and stays high
    if (core_pin && core_rise >= 0 && cycle >= core_rise + 3) begin
      if (cycle < core_rise + 259 && d_up_ready)
        fail("up_ready high before the scrub ended");
      if (cycle >= core_rise + 260 && !d_up_ready)
        fail("up_ready low after the scrub");
    end

    // a pair follows every pair unless a redirect took the cycle
    if (core_pin && last_pair_cycle == cycle - 1 && redirect_cycle != cycle - 1 &&
        !d_fe_blk0_valid)
      fail("the fetch stream stopped without a redirect");

    // the first pair after a redirect
    if (cycle == redirect_cycle + 1 && d_fe_blk0_valid)
      fail("pair presented in the cycle after a redirect");
    if (cycle == redirect_cycle + 2) begin
      if (!d_fe_blk0_valid || d_fe_flush_valid)
        fail("no new pair two cycles after a redirect");
      if (d_fe_blk0_addr != byte_address(redirect_target) ||
          d_fe_pair_tag != redirect_tag + 4'd1)
        fail("pair after a redirect has the wrong address or tag");
    end

    if (d_fe_blk0_valid) begin
      tag = d_fe_pair_tag;
      if (!d_fe_flush_valid) begin
        // new pair
        if (expect_tag_valid && tag != expect_tag)
          fail($sformatf("pair tag %0d, expected %0d", tag, expect_tag));
        if (last_pair_cycle >= 0) begin
          latency = int'(cycle - last_pair_cycle);
          if (latency > max_l0_loop)
            max_l0_loop = latency;
          if (latency != 1)
            fail($sformatf("level-0 loop took %0d cycles", latency));
        end
        seen_cycle[tag] = cycle;
        seen_valid[tag] = 1'b1;
        seen_meta[tag] = '0;
        if (record_l1_lost && copy_a_write[(cycle - 1) % 64])
          l1_lost_at.push_back(cycle + 1);
        live.push_back(tag);
        if (live.size() > 16)
          void'(live.pop_front());
        count_pairs++;
      end else begin
        // override
        if (d_fe_flush_tag != tag)
          fail("fe_flush_tag differs from fe_pair_tag");
        if (!seen_valid[tag])
          fail("override of a pair that was never presented");
        if (d_fe_blk0_addr != byte_address(seen_addr0[tag]))
          fail("override does not start at the overridden pair");
        latency = int'(cycle - seen_cycle[tag]);
        if (d_fe_blk1_valid) begin
          if (latency > max_l1_pair)
            max_l1_pair = latency;
          if (latency != 5)
            fail($sformatf("level-1 override %0d cycles after its pair", latency));
          count_l1_overrides++;
        end else begin
          if (latency > max_l2_override)
            max_l2_override = latency;
          if (latency != 6)
            fail($sformatf("level-2 override %0d cycles after its pair", latency));
          count_l2_overrides++;
        end
        last_flush_addr0 = d_fe_blk0_addr[47:2];
        last_flush_end0 = d_fe_blk0_end;
        last_flush_both = d_fe_blk1_valid;
        position = find_live(tag);
        if (position >= 0)
          while (live.size() > position)
            void'(live.pop_back());
        live.push_back(tag);
        if (window_on)
          window_flushes++;
      end
      if (!d_fe_flush_valid) begin
        seen_addr0[tag] = d_fe_blk0_addr[47:2];
        seen_end0[tag] = d_fe_blk0_end;
        seen_addr1[tag] = d_fe_blk1_addr[47:2];
        seen_end1[tag] = d_fe_blk1_end;
      end
      expect_tag = tag + 4'd1;
      expect_tag_valid = 1'b1;
      last_pair_cycle = cycle;
      if (window_on)
        window_blocks += d_fe_blk1_valid ? 2 : 1;
    end

    // metadata in F6, five cycles after its pair
    if (d_fe_meta_valid) begin
      tag = d_fe_meta_tag;
      if (!seen_valid[tag] || cycle - seen_cycle[tag] != 5)
        fail($sformatf("metadata of tag %0d not five cycles after its pair", tag));
      if (!d_fe_meta_l0_hit && d_fe_meta_l0_entry != 0 ||
          (d_fe_meta_l1_way & ~d_fe_meta_l1_hit) != 0 ||
          !d_fe_meta_l2_hit && d_fe_meta_l2_way != 0)
        fail("metadata way or entry set without its hit bit");
      seen_meta[tag].valid = 1'b1;
      seen_meta[tag].l0_hit = d_fe_meta_l0_hit;
      seen_meta[tag].l0_entry = d_fe_meta_l0_entry;
      seen_meta[tag].l1_hit = d_fe_meta_l1_hit;
      seen_meta[tag].l1_way = d_fe_meta_l1_way;
      seen_meta[tag].l2_hit = d_fe_meta_l2_hit;
      seen_meta[tag].l2_way = d_fe_meta_l2_way;
      count_meta++;
    end

    if (window_on)
      window_cycles++;

    // measure the stretches with L0_ALLOC_OFF set
    if (model.control[3]) begin
      alloc_off_cycles++;
      alloc_off_stretch++;
      if (alloc_off_stretch > alloc_off_longest)
        alloc_off_longest = alloc_off_stretch;
    end else begin
      alloc_off_stretch = 0;
    end

    // count pair requests that probe in or just after a write that flips the bit
    // The model is read at the falling edge, where its probe request and its
    // access flags are those of this cycle.
    pair_probe = model.l0_probe.valid && !model.l0_probe.invalidate;
    if (pair_probe && alloc_off_changed)
      alloc_off_met_after++;
    alloc_off_changed = model.req_sync2 && !model.core_ack && model.cmd_write &&
                        model.cmd_addr == REG_CONTROL && model.cmd_wdata[3] != model.control[3];
    if (pair_probe && alloc_off_changed)
      alloc_off_met_at++;
  endtask

  // forget the stream at a core reset
  task automatic forget_stream();
    for (int t = 0; t < 16; t++) begin
      seen_valid[t] = 1'b0;
      seen_meta[t] = '0;
    end
    live.delete();
    expect_tag_valid = 1'b0;
    last_pair_cycle = -1;
    redirect_cycle = -1000;
  endtask

  // ------------------------------------------------------------------
  // Fetch unit and branch unit

  typedef struct {
    longint      at;
    addr_t       target;
    logic [3:0]  tag;
  } redirect_t;

  typedef struct {
    branch_t     branch;
    logic        from_record;
    meta_t       meta;
  } update_t;

  redirect_t redirect_queue [$];
  update_t   update_queue [$];
  longint    last_accept = -1;
  longint    first_accept = -1;
  logic      random_fetch = 1'b0;
  logic      random_updates = 1'b0;
  int        redirect_rate = 0;
  int        update_rate = 0;
  logic      follow_up = 1'b0;
  redirect_t follow_up_redirect;
  addr_t     pool [$];

  // one update held on the port across the fall of rst_n
  logic            hold_update = 1'b0;
  logic [UP_W-1:0] held_word;
  longint          held_taken [$];

  // the word for an update, with the metadata that the fetch unit kept
  function automatic logic [UP_W-1:0] word_of(update_t u);
    meta_t           m;
    logic [UP_W-1:0] word;
    m = u.from_record ? seen_meta[u.branch.tag] : u.meta;
    word = update_word(u.branch, m);

    // fill the fields that the block must not read
    word[127:119] = 9'(random32());
    if (!u.from_record) begin
      word[UP_PAIR_TAG_HI:UP_PAIR_TAG_LO] = 4'(random32());
      word[UP_L2_WAY_HI:UP_L2_WAY_LO] = 2'(random32());
    end
    if (!word[UP_L0_HIT])
      word[UP_L0_ENTRY_HI:UP_L0_ENTRY_LO] = 7'(random32());
    return word;
  endfunction

  // a resolved branch of a recent pair, for random traffic
  function automatic update_t random_update();
    update_t    u;
    logic [3:0] tag;
    addr_t      start;
    int         choice;
    u.from_record = 1'b1;
    u.meta = '0;
    if (live.size() > 0)
      tag = live[below(live.size())];
    else
      tag = 4'(below(16));
    u.branch.tag = tag;
    u.branch.block = below(2) == 1;
    if (seen_valid[tag])
      start = u.branch.block ? seen_addr1[tag] : seen_addr0[tag];
    else
      start = pool[below(pool.size())];
    if (below(4) == 0)
      start = pool[below(pool.size())];
    u.branch.start = start;
    u.branch.slot = 4'(int'(start[3:0]) + below(16 - int'(start[3:0])));
    u.branch.target = pool[below(pool.size())];
    if (below(3) == 0)
      u.branch.target[3:0] = 4'(below(16));
    u.branch.branch_type = 3'(below(8));
    choice = below(8);
    u.branch.taken = choice < 5;
    u.branch.mispredicted = choice == 0 || choice == 5 || choice == 6 || below(3) == 0;
    return u;
  endfunction

  // drive the core inputs for this cycle
  task automatic drive_core();
    redirect_t r;
    logic      send;
    int        position;

    send = 1'b0;
    if (follow_up) begin
      r = follow_up_redirect;
      follow_up = 1'b0;
      send = 1'b1;
    end else if (redirect_queue.size() > 0 && redirect_queue[0].at <= cycle) begin
      r = redirect_queue.pop_front();
      send = 1'b1;
    end else if (random_fetch && core_accepts() && below(1000) < redirect_rate) begin
      r.target = pool[below(pool.size())];
      r.tag = live.size() > 0 ? live[below(live.size())] : 4'(below(16));
      send = 1'b1;
    end

    fe_redirect_valid = send;
    if (send) begin
      fe_redirect_addr = {r.target, 2'(below(4))};
      fe_redirect_tag = r.tag;

      // a redirect in a flush cycle that names a pair the flush drops
      if (d_fe_flush_valid) begin
        position = find_live(r.tag);
        if (position < 0 || position >= find_live(d_fe_flush_tag)) begin
          follow_up = 1'b1;
          follow_up_redirect.target = d_fe_blk0_addr[47:2];
          follow_up_redirect.tag = d_fe_flush_tag - 4'd1;
        end
      end

      if (core_accepts()) begin
        redirect_cycle = cycle;
        redirect_target = r.target;
        redirect_tag = r.tag;
        position = find_live(r.tag);
        if (position >= 0)
          while (live.size() > position + 1)
            void'(live.pop_back());
        else
          live.delete();
        expect_tag = r.tag + 4'd1;
        expect_tag_valid = 1'b1;
        last_pair_cycle = -1;
        count_redirects++;
      end
    end else begin
      fe_redirect_addr = {random32(), random32()};
      fe_redirect_tag = 4'(below(16));
    end

    scan_in = 8'(random32());

    // offer one update; it is accepted when up_ready is high
    // An accepted update that writes level 1 drives copy A two cycles later.
    copy_a_write[(cycle + 2) % 64] = 1'b0;
    if (update_queue.size() == 0 && random_updates && below(1000) < update_rate)
      update_queue.push_back(random_update());
    if (update_queue.size() > 0) begin
      up_valid = 1'b1;
      up_data = word_of(update_queue[0]);
      if (d_up_ready && core_pin) begin
        void'(update_queue.pop_front());
        copy_a_write[(cycle + 2) % 64] = writes_copy_a(up_data);
        last_accept = cycle;
        if (first_accept < 0)
          first_accept = cycle;
        count_updates++;
        if (window_on)
          window_updates++;
      end
    end else if (hold_update) begin
      up_valid = 1'b1;
      up_data = held_word;
      if (d_up_ready) begin
        // the core reset acts from the cycle that begins at edge 3 after the fall
        if (!core_pin && cycle >= core_fall + 3)
          fail($sformatf("update accepted in a cycle in which the core reset acts (edge %0d after the fall of rst_n)",
                         cycle - core_fall));
        held_taken.push_back(cycle);
      end
    end else begin
      up_valid = 1'b0;
      up_data = {random32(), random32(), random32(), random32()};
      up_data[UP_TAKEN] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (!finished)
      core_cycle();
  end

  task automatic core_cycle();
    if (cycle > cycle_limit)
      fail("watchdog: the run did not finish");
`ifdef BENCH_TRACE
    // trace the fetch ports
    if (d_fe_blk0_valid || d_fe_meta_valid || fe_redirect_valid)
      $display("trace %0d: pair %0d %0h/%0d %0h/%0d tag %0d flush %0d meta %0d tag %0d",
               cycle, d_fe_blk0_valid, d_fe_blk0_addr, d_fe_blk0_end, d_fe_blk1_addr,
               d_fe_blk1_end, d_fe_pair_tag, d_fe_flush_valid, d_fe_meta_valid, d_fe_meta_tag);
`endif
    if (compare_core) begin
      compare_core_outputs();
      observe_core();
    end
    drive_core();
  endtask

  // ------------------------------------------------------------------
  // Register port

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  localparam int USER_IDLE = 0;
  localparam int USER_WAIT_ACK = 1;
  localparam int USER_WAIT_DROP = 2;

  access_t     access_queue [$];
  int          user_state = USER_IDLE;
  int          user_hold = 0;
  int          user_gap = 0;
  longint      accesses_done = 0;
  longint      accesses_aborted = 0;
  logic [31:0] last_rdata;
  logic        random_hold = 1'b0;
  longint      reset_port_from = 1 << 40;
  longint      request_cycle = -1;
  longint      ack_rise_cycle = -1;

  task automatic compare_port_outputs();
    compare("rp_ack", 64'(d_rp_ack), 64'(m_rp_ack));
    if (m_rp_ack)
      rdata_known = 1'b1;
    if (rdata_known)
      compare("rp_rdata", 64'(d_rp_rdata), 64'(m_rp_rdata));
    if (reg_cycle >= reset_port_from && d_rp_ack)
      fail("rp_ack high during a register-port reset");
  endtask

  // the four-phase handshake from the requester's side
  task automatic drive_port();
    if (!port_pin && user_state != USER_IDLE) begin
      rp_req = 1'b0;
      user_state = USER_IDLE;
      void'(access_queue.pop_front());
      accesses_aborted++;
    end
    case (user_state)
      USER_IDLE: begin
        if (user_gap > 0) begin
          user_gap--;
        end else if (access_queue.size() > 0 && port_accepts()) begin
          if (d_rp_ack)
            fail("rp_ack high before a request");
          rp_req = 1'b1;
          rp_write = access_queue[0].write;
          rp_addr = access_queue[0].address;
          rp_wdata = access_queue[0].data;
          user_hold = random_hold ? below(3) : 0;
          user_state = USER_WAIT_ACK;
          request_cycle = cycle;
          ack_rise_cycle = -1;
        end
      end
      USER_WAIT_ACK: begin
        if (d_rp_ack) begin
          if (ack_rise_cycle < 0)
            ack_rise_cycle = cycle;
          if (user_hold > 0) begin
            user_hold--;
          end else begin
            last_rdata = d_rp_rdata;
            rp_req = 1'b0;
            if (random_hold) begin
              rp_write = below(2) == 1;
              rp_addr = 16'(random32());
              rp_wdata = random32();
            end
            user_state = USER_WAIT_DROP;
          end
        end
      end
      default: begin
        if (!d_rp_ack) begin
          void'(access_queue.pop_front());
          accesses_done++;
          user_gap = random_hold ? below(2) : 0;
          user_state = USER_IDLE;
        end
      end
    endcase
  endtask

  always @(negedge reg_clk) begin
    if (!finished)
      port_cycle();
  end

  task automatic port_cycle();
`ifdef BENCH_TRACE
    // trace the register port
    $display("port %0d (cycle %0d): rst %0d req %0d write %0d addr %04h ack %0d/%0d rdata %0h/%0h",
             reg_cycle, cycle, reg_rst_n, rp_req, rp_write, rp_addr, d_rp_ack, m_rp_ack,
             d_rp_rdata, m_rp_rdata);
`endif
    if (compare_port)
      compare_port_outputs();
    drive_port();
  endtask

  // register access, giving the read data or the old value for a write
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] rdata, output logic completed);
    longint done_before;
    longint aborted_before;
    access_t a;
    a.write = write;
    a.address = address;
    a.data = data;
    done_before = accesses_done;
    aborted_before = accesses_aborted;
    access_queue.push_back(a);
    while (accesses_done == done_before && accesses_aborted == aborted_before)
      @(posedge reg_clk);
    rdata = last_rdata;
    completed = accesses_done != done_before;
    if (write && address == REG_CONTROL && completed) begin
      control_writes++;
      if (data[3])
        control_writes_alloc_off++;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        completed;
    register_access(1'b1, address, data, rdata, completed);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] rdata);
    logic completed;
    register_access(1'b0, address, 32'd0, rdata, completed);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== value)
      fail($sformatf("register %04h reads %08h, expected %08h", address, rdata, value));
  endtask

  // ------------------------------------------------------------------
  // Sequencing helpers

  task automatic tick(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_updates();
    while (update_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_scrub();
    while (!(core_pin && cycle >= core_rise + 262))
      @(posedge clk);
  endtask

  task automatic redirect_at(longint at, addr_t target, logic [3:0] tag);
    redirect_t r;
    r.at = at;
    r.target = target;
    r.tag = tag;
    redirect_queue.push_back(r);
  endtask

  task automatic redirect(addr_t target, logic [3:0] tag);
    redirect_at(cycle + 1, target, tag);
    while (redirect_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic send(branch_t b, meta_t m);
    update_t u;
    u.branch = b;
    u.from_record = 1'b0;
    u.meta = m;
    update_queue.push_back(u);
  endtask

  // a resolved branch of a pair that the bench has seen, with its metadata
  task automatic send_seen(branch_t b);
    update_t u;
    u.branch = b;
    u.from_record = 1'b1;
    u.meta = '0;
    update_queue.push_back(u);
  endtask

  // metadata that leaves level 1 and level 2 alone
  function automatic meta_t quiet();
    return hand_meta(1'b0, 0, 1'b1, 1'b0, 1'b1);
  endfunction

  // write one level-0 pair through two joined taken updates
  task automatic train_pair(addr_t key, int e1, addr_t t1, int e2, addr_t t2, meta_t m);
    send(branch(key, e1, t1, 1'b1, 1'b0, 1'b0), m);
    send(branch(t1, e2, t2, 1'b1, 1'b0, 1'b1), m);
  endtask

  // the tag and cycle of the pair that starts at an address
  function automatic int tag_of(addr_t a);
    int best;
    best = -1;
    for (int t = 0; t < 16; t++)
      if (seen_valid[t] && seen_addr0[t] == a &&
          (best < 0 || seen_cycle[t] > seen_cycle[best]))
        best = t;
    return best;
  endfunction

  task automatic expect_meta_l0(addr_t a, logic hit);
    int t;
    t = tag_of(a);
    if (t < 0 || !seen_meta[t].valid)
      fail($sformatf("no metadata for the pair at %0h", a));
    if (seen_meta[t].l0_hit != hit)
      fail($sformatf("pair at %0h: level-0 hit %0d, expected %0d", a, seen_meta[t].l0_hit, hit));
  endtask

  // both resets from power-up
  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_pin = 1'b0;
    port_pin = 1'b0;
    tick(8);
    compare_core = 1'b1;
    while (reg_cycle < 6)
      @(posedge clk);
    compare_port = 1'b1;
    reset_state_from = cycle;
    reset_port_from = reg_cycle;
    while (reg_cycle < 12)
      @(posedge clk);
    fork
      set_core_reset(1'b1);
      set_port_reset(1'b1);
    join
    reset_state_from = 1 << 40;
    reset_port_from = 1 << 40;
    $display("cycle %0d: out of reset", cycle);
  endtask

  // first redirect at the latest exit lag
  task automatic first_redirect(addr_t target, logic [3:0] tag);
    redirect_at(core_rise + 4, target, tag);
    while (redirect_queue.size() > 0)
      @(posedge clk);
  endtask

  // a core reset of the given length, in clk cycles
  task automatic core_reset(int length);
    set_core_reset(1'b0);
    reset_state_from = core_fall + 5;
    redirect_queue.delete();
    update_queue.delete();
    follow_up = 1'b0;
    first_accept = -1;
    tick(length);
    set_core_reset(1'b1);
    forget_stream();
    reset_state_from = 1 << 40;
  endtask

  // a register-port reset of the given length, in reg_clk cycles
  task automatic port_reset(int length);
    set_port_reset(1'b0);
    reset_port_from = port_fall + 5;
    repeat (length) @(posedge reg_clk);
    set_port_reset(1'b1);
    reset_port_from = 1 << 40;
  endtask

  // ------------------------------------------------------------------
  // Figures

  task automatic print_figures();
    if (window_cycles > 0) begin
      $display("FIGURE fetch_blocks_per_cycle %0.3f", real'(window_blocks) / real'(window_cycles));
      $display("FIGURE updates_per_cycle %0.3f", real'(window_updates) / real'(window_cycles));
    end
    if (max_l0_loop >= 0)
      $display("FIGURE l0_loop_cycles %0d", max_l0_loop);
    if (max_l1_pair >= 0)
      $display("FIGURE l1_pair_cycles %0d", max_l1_pair);
    if (max_l2_override >= 0)
      $display("FIGURE l2_override_cycles %0d", max_l2_override);
    if (l1_unchecked_checks > 0)
      $display("FIGURE l1_unchecked_checks %0d", l1_unchecked_checks);
    if (l0_alloc_off_checks > 0)
      $display("FIGURE l0_alloc_off_checks %0d", l0_alloc_off_checks);
  endtask

  task automatic summary();
    $display("cycle %0d: %0d pairs, %0d level-1 and %0d level-2 overrides, %0d metadata, %0d updates, %0d redirects, %0d register accesses",
             cycle, count_pairs, count_l1_overrides, count_l2_overrides, count_meta,
             count_updates, count_redirects, accesses_done);
    $display("cycle %0d: %0d CONTROL writes, %0d of them setting L0_ALLOC_OFF (random traffic %0d of %0d)",
             cycle, control_writes, control_writes_alloc_off, random_control_writes_alloc_off,
             random_control_writes);
    $display("cycle %0d: L0_ALLOC_OFF set in %0d cycles, %0d at most in a row",
             cycle, alloc_off_cycles, alloc_off_longest);
    $display("cycle %0d: %0d pair requests probed in the cycle of a write that flipped L0_ALLOC_OFF, %0d in the cycle after",
             cycle, alloc_off_met_at, alloc_off_met_after);
  endtask

  // compare every register of the design with the model by reading it
  task automatic read_all_registers();
    logic [31:0] rdata;
    logic [15:0] map [12] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
                              REG_L1_OVERRIDES, REG_L2_OVERRIDES, REG_REDIRECTS,
                              REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
                              REG_L1_UNCHECKED};
    foreach (map[i])
      reg_read(map[i], rdata);
  endtask

  // ------------------------------------------------------------------
  // Test helpers

  // the latest new pair at an address has these blocks
  task automatic expect_pair(addr_t a, int e1, addr_t t1, int e2);
    int t;
    t = tag_of(a);
    if (t < 0)
      fail($sformatf("no pair at %0h", byte_address(a)));
    if (seen_end0[t] != 4'(e1) || seen_addr1[t] != t1 || seen_end1[t] != 4'(e2))
      fail($sformatf("pair at %0h is %0d, %0h, %0d, expected %0d, %0h, %0d",
                     byte_address(a), seen_end0[t], byte_address(seen_addr1[t]), seen_end1[t],
                     e1, byte_address(t1), e2));
  endtask

  task automatic expect_miss(addr_t a);
    expect_pair(a, 15, next_line(a, 1), 15);
  endtask

  // the latest override
  task automatic expect_flush(addr_t a, int e0, logic both);
    if (last_flush_addr0 != a || last_flush_end0 != 4'(e0) || last_flush_both != both)
      fail($sformatf("override at %0h ends %0d (both %0d), expected %0h, %0d (both %0d)",
                     byte_address(last_flush_addr0), last_flush_end0, last_flush_both,
                     byte_address(a), e0, both));
  endtask

  task automatic expect_overrides(longint l1_before, longint l2_before, int l1, int l2);
    if (count_l1_overrides - l1_before != l1 || count_l2_overrides - l2_before != l2)
      fail($sformatf("%0d level-1 and %0d level-2 overrides, expected %0d and %0d",
                     count_l1_overrides - l1_before, count_l2_overrides - l2_before, l1, l2));
  endtask

  // the level-0 entry of the latest pair at an address whose metadata has arrived
  function automatic int entry_of(addr_t a);
    int best;
    best = -1;
    for (int t = 0; t < 16; t++)
      if (seen_valid[t] && seen_addr0[t] == a && seen_meta[t].valid &&
          (best < 0 || seen_cycle[t] > seen_cycle[best]))
        best = t;
    if (best < 0 || !seen_meta[best].l0_hit)
      return -1;
    return int'(seen_meta[best].l0_entry);
  endfunction

  task automatic fetch(addr_t a);
    redirect(a, 4'(below(16)));
    tick(10);
  endtask

  // metadata of a branch that level 2 alone learns
  function automatic meta_t l2_only();
    return hand_meta(1'b0, 0, 1'b1, 1'b0, 1'b0);
  endfunction

  function automatic branch_t with_tag(branch_t b, int tag);
    b.tag = 4'(tag);
    return b;
  endfunction

  // the most recent pair with metadata, optionally one that hit in level 2
  function automatic int recent_tag(logic need_l2);
    int best;
    best = -1;
    for (int t = 0; t < 16; t++)
      if (seen_valid[t] && seen_meta[t].valid && (!need_l2 || seen_meta[t].l2_hit) &&
          (best < 0 || seen_cycle[t] > seen_cycle[best]))
        best = t;
    return best;
  endfunction

  // read L1_UNCHECKED and compare it with the model
  task automatic check_l1_unchecked(output logic [31:0] rdata);
    reg_read(REG_L1_UNCHECKED, rdata);
    if (rdata !== m_rp_rdata)
      fail($sformatf("L1_UNCHECKED reads %08h, the model %08h", rdata, m_rp_rdata));
    l1_unchecked_checks++;
  endtask

  task automatic expect_l1_unchecked(logic [31:0] value);
    logic [31:0] rdata;
    check_l1_unchecked(rdata);
    if (rdata !== value)
      fail($sformatf("L1_UNCHECKED reads %08h, expected %08h", rdata, value));
  endtask

  // read a register and compare it with the model's read data
  task automatic expect_register_as_model(logic [15:0] address);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== m_rp_rdata)
      fail($sformatf("register %04h reads %08h, the model %08h", address, rdata, m_rp_rdata));
  endtask

  task automatic expect_control(logic [31:0] value);
    expect_register(REG_CONTROL, value);
    l0_alloc_off_checks++;
  endtask

  // recorded L1_UNCHECKED increments in a range of cycles
  function automatic int l1_lost_within(longint first, longint last);
    int n;
    n = 0;
    foreach (l1_lost_at[i])
      if (l1_lost_at[i] >= first && l1_lost_at[i] <= last)
        n++;
    return n;
  endfunction

  // level-1 allocations, one a cycle, in lines that the fetch stream never reaches
  task automatic send_allocations(int count, longint line);
    for (int k = 0; k < count; k++)
      send(branch(at(line + 3 * k, k % 16), 15, at(42'h2AA0_0000 + k, 0), 1'b1, 1'b1, 1'b0), '0);
  endtask

  task automatic wait_accepted(longint count);
    while (count_updates < count)
      @(posedge clk);
  endtask

  // an address pool with aliases in every table
  task automatic make_pool(longint base);
    pool.delete();
    base = base | (longint'(random32() & 32'h03FF_F000) << 10);
    for (int i = 0; i < 12; i++)
      pool.push_back(at(base + i, below(16)));
    for (int i = 0; i < 4; i++)
      pool.push_back(at(base + 42'h400 + i, below(16)));
    for (int i = 0; i < 2; i++)
      pool.push_back(at(base + 42'h100 + i, below(16)));
    for (int i = 0; i < 4; i++)
      pool.push_back(at(base + 42'h1000 + i, below(16)));
    for (int i = 0; i < 4; i++)
      pool.push_back(at(base + i, 0));
  endtask

  task automatic random_register_access();
    logic [15:0] map [15] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
                              REG_L1_OVERRIDES, REG_L2_OVERRIDES, REG_REDIRECTS,
                              REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
                              REG_L1_UNCHECKED, 16'h000C, 16'h0034, 16'h0006};
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        write;
    logic        completed;
    address = map[below(15)];
    data = random32();

    // Most CONTROL writes keep every level on and take L0_ALLOC_OFF from the
    // random data, so about half of them set it. No draw is added, so a run
    // follows release 3.2's traffic until its first write that now sets the bit.
    if (address == REG_CONTROL && below(4) != 0)
      data = {28'd0, data[3], 3'b111};
    write = below(3) == 0;
    register_access(write, address, data, rdata, completed);
    if (write && address == REG_CONTROL && completed) begin
      random_control_writes++;
      if (data[3])
        random_control_writes_alloc_off++;
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  // sustained loop with two blocks and one update every cycle
  task automatic test_workload();
    addr_t   loop_start [6];
    addr_t   loop_mid [6];
    int      tag;
    int      index;
    meta_t   m;
    longint  stop;
    int      frame;
    cycle_limit = 8000;
    start_up();
    for (int i = 0; i < 6; i++) begin
      loop_start[i] = at(42'h1001 + 42'h14 * i, 2);
      loop_mid[i] = at(42'h200A + 42'h14 * i, 4);
    end
    first_redirect(at(42'h7000, 0), 4'd0);
    wait_scrub();

    // train the loop into all three levels
    $display("cycle %0d: training a loop of six pairs in level-2 bank 1", cycle);
    for (int i = 0; i < 6; i++) begin
      send(branch(loop_start[i], 9, loop_mid[i], 1'b1, 1'b1, 1'b0), '0);
      send(branch(loop_mid[i], 12, loop_start[(i + 1) % 6], 1'b1, 1'b1, 1'b1), '0);
      wait_updates();
      tick(8);
    end
    tick(20);

    // enter the loop
    redirect(loop_start[0], 4'd9);
    tick(40);
    for (int i = 0; i < 6; i++)
      expect_pair(loop_start[i], 9, loop_mid[i], 12);
    expect_overrides(0, 0, 0, 0);

    // one resolved branch every cycle over the window
    $display("cycle %0d: measuring over 2000 cycles", cycle);
    window_on = 1'b1;
    stop = cycle + 2000;
    frame = 0;
    while (cycle < stop) begin
      tag = recent_tag(1'b1);
      if (tag < 0)
        fail("no loop pair with level-2 metadata");
      index = 0;
      for (int i = 0; i < 6; i++)
        if (seen_addr0[tag] == loop_start[i])
          index = i;
      m = seen_meta[tag];
      for (int step = 0; step < 8; step++) begin
        case (step)
          0: send(with_tag(branch(loop_start[index], 9, loop_mid[index], 1'b1, 1'b0, 1'b0), tag), m);
          1: send(with_tag(branch(loop_mid[index], 12, loop_start[(index + 1) % 6], 1'b1, 1'b0, 1'b1),
                         tag), m);
          7: send(branch(at(42'h1201, frame % 16), frame % 16, at(42'h30000 + frame, 0),
                         1'b1, 1'b0, 1'b0), l2_only());
          default: send(with_tag(branch(loop_start[index], 3, loop_start[index], 1'b0, 1'b0, 1'b0),
                               tag), m);
        endcase
        @(posedge clk);
      end
      frame++;
    end
    window_on = 1'b0;
    wait_updates();
    if (window_updates != window_cycles)
      fail($sformatf("%0d updates accepted in %0d cycles", window_updates, window_cycles));
    if (window_flushes != 0)
      fail("the loop was overridden during the window");
    expect_overrides(0, 0, 0, 0);
    tick(20);
    read_all_registers();
  endtask

  // level-0 hits, misses, writes and invalidates
  task automatic test_fetch();
    addr_t key [4];
    addr_t mid [4];
    addr_t a;
    int    entry;
    int    last;
    cycle_limit = 12000;
    start_up();
    first_redirect(at(42'h40000, 0), 4'd3);
    $display("cycle %0d: sequential pairs through the scrub", cycle);
    wait_scrub();
    tick(10);

    // a loop of four pairs in level 0 alone
    $display("cycle %0d: level-0 loop", cycle);
    for (int i = 0; i < 4; i++) begin
      key[i] = at(42'h41000 + 42'h10 * i, 1 + i);
      mid[i] = at(42'h42000 + 42'h10 * i, 2);
    end
    for (int i = 0; i < 4; i++)
      train_pair(key[i], 5 + i, mid[i], 9, key[(i + 1) % 4], quiet());
    wait_updates();
    tick(6);
    redirect(key[0], 4'd7);
    tick(30);
    for (int i = 0; i < 4; i++)
      expect_pair(key[i], 5 + i, mid[i], 9);
    expect_overrides(0, 0, 0, 0);

    // a search in the cycle of the write sees the old entry
    $display("cycle %0d: search in the cycle of a write", cycle);
    a = at(42'h43000, 0);
    train_pair(a, 4, at(42'h43100, 1), 6, at(42'h43200, 0), quiet());
    wait_updates();
    redirect_at(last_accept + 2, a, 4'd1);
    tick(8);
    expect_miss(a);
    a = at(42'h44000, 3);
    train_pair(a, 7, at(42'h44100, 0), 8, at(42'h44200, 0), quiet());
    wait_updates();
    redirect_at(last_accept + 3, a, 4'd2);
    tick(8);
    expect_pair(a, 7, at(42'h44100, 0), 8);

    // pair writes with one tag end in one entry
    $display("cycle %0d: pair writes with one tag", cycle);
    a = at(42'h45000, 2);
    train_pair(a, 3, at(42'h45100, 0), 8, at(42'h45200, 0), quiet());
    train_pair(a, 6, at(42'h45300, 1), 10, at(42'h45400, 0), quiet());
    train_pair(a, 6, at(42'h45300, 1), 10, at(42'h45400, 0), quiet());
    wait_updates();
    tick(4);
    fetch(a);
    expect_pair(a, 6, at(42'h45300, 1), 10);
    entry = entry_of(a);
    if (entry < 0)
      fail("no level-0 entry for a trained pair");

    // a pair write and an invalidate of the new content back to back
    $display("cycle %0d: pair write then invalidate of entry %0d", cycle, entry);
    send(branch(a, 2, at(42'h45500, 3), 1'b1, 1'b0, 1'b0), quiet());
    send(branch(at(42'h45500, 3), 11, at(42'h45600, 0), 1'b1, 1'b0, 1'b1), quiet());
    send(branch(at(42'h45500, 3), 5, at(42'h45500, 3), 1'b0, 1'b1, 1'b1),
         hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    wait_updates();
    tick(4);
    fetch(a);
    expect_miss(a);

    // an invalidate then a pair write with the same tag
    a = at(42'h46050, 1);
    train_pair(a, 4, at(42'h46100, 0), 9, at(42'h46200, 0), quiet());
    wait_updates();
    tick(4);
    fetch(a);
    entry = entry_of(a);
    if (entry < 0)
      fail("no level-0 entry for a trained pair");
    $display("cycle %0d: invalidate of entry %0d then pair write", cycle, entry);
    send(branch(a, 6, a, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    send(branch(a, 6, at(42'h46300, 2), 1'b1, 1'b0, 1'b0), quiet());
    send(branch(at(42'h46300, 2), 12, at(42'h46400, 0), 1'b1, 1'b0, 1'b1), quiet());
    wait_updates();
    tick(4);
    fetch(a);
    expect_pair(a, 6, at(42'h46300, 2), 12);
    if (entry_of(a) == entry)
      fail("the pair write did not see the invalidate ahead of it");

    // invalidates that must not clear the entry
    $display("cycle %0d: invalidates that do not match", cycle);
    fetch(key[0]);
    entry = entry_of(key[0]);
    if (entry < 0)
      fail("no level-0 entry for the loop");
    send(branch(at(42'h41009, 1), 3, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    send(branch(at(42'h47000, 0), 3, 0, 1'b0, 1'b1, 1'b1), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    send(branch(key[0], 3, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, 100, 1'b0, 1'b0, 1'b1));
    send(branch(key[0], 3, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b0, entry, 1'b0, 1'b0, 1'b1));
    send(branch(key[0], 3, 0, 1'b0, 1'b0, 1'b0), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    wait_updates();
    tick(4);
    fetch(key[0]);
    expect_pair(key[0], 5, mid[0], 9);

    send(branch(key[0], 3, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, L0_ENTRIES_BENCH, 1'b0, 1'b0, 1'b1));
    wait_updates();
    tick(4);
    fetch(key[0]);
    expect_pair(key[0], 5, mid[0], 9);

    // a block-1 invalidate with the entry's t1 clears it
    send(branch(mid[0], 9, 0, 1'b0, 1'b1, 1'b1), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    wait_updates();
    tick(4);
    fetch(key[0]);
    expect_miss(key[0]);

    // line addresses wrap at the top of the address space
    $display("cycle %0d: pairs across the top of the address space", cycle);
    a = at(42'h3FF_FFFF_FFFE, 5);
    fetch(a);
    expect_miss(a);
    a = at(42'h3FF_FFFF_FFFF, 9);
    train_pair(a, 12, at(42'h0, 3), 7, at(42'h3FF_FFFF_FFFF, 9), quiet());
    wait_updates();
    tick(6);
    fetch(a);
    expect_pair(a, 12, at(42'h0, 3), 7);
    fetch(at(42'h2AA_AAAA_AAAA, 7));

    // level 0 switched off
    $display("cycle %0d: CONTROL.L0_ENABLE clear", cycle);
    reg_write(REG_CONTROL, 32'hFFFF_FFFB);
    expect_register_as_model(REG_CONTROL);
    fetch(key[1]);
    expect_miss(key[1]);
    reg_write(REG_CONTROL, 32'h7);
    fetch(key[1]);
    expect_pair(key[1], 6, mid[1], 9);

    // the replacement pointer wraps
    $display("cycle %0d: %0d allocations, six more than the table holds", cycle, L0_ENTRIES_BENCH + 6);
    for (int j = 0; j < L0_ENTRIES_BENCH + 6; j++)
      train_pair(at(42'h50800 + 4 * j, j % 16), j % 16, at(42'h60000 + 4 * j, 0), 15,
                 at(42'h70000 + 4 * j, 0), quiet());
    wait_updates();
    tick(6);
    fetch(key[2]);
    expect_miss(key[2]);
    fetch(at(42'h50800, 0));
    expect_miss(at(42'h50800, 0));
    fetch(at(42'h50800 + 4 * 6, 6));
    expect_pair(at(42'h50800 + 4 * 6, 6), 6, at(42'h60000 + 4 * 6, 0), 15);
    last = L0_ENTRIES_BENCH + 5;
    fetch(at(42'h50800 + 4 * last, last % 16));
    expect_pair(at(42'h50800 + 4 * last, last % 16), last % 16, at(42'h60000 + 4 * last, 0), 15);
    read_all_registers();
    exercise_l0_alloc_off();
  endtask

  // ------------------------------------------------------------------
  // CONTROL.L0_ALLOC_OFF against level 0

  // The stream's keys and block-1 starts are two lines apart, so a level-0 miss
  // leads FA to the next key as a hit does.
  localparam longint ALLOC_OFF_LINE = 42'h9_1000;
  localparam int     ALLOC_OFF_PAIRS = 32;

  longint alloc_off_accepts [$];
  longint alloc_off_access;

  function automatic longint alloc_off_stream_line(int trial);
    return 42'hA_0000 + 42'h1_0000 * trial + 42'h200 + 42'h80 * trial;
  endfunction

  // record the cycle of each accepted update and of the core's register access
  // The model's handshake flags are read at the falling edge, where they are
  // stable, and give the access cycle exactly.
  task automatic watch_alloc_off(int updates);
    longint accepted;
    alloc_off_accepts.delete();
    alloc_off_access = -1;
    accepted = count_updates;
    while (alloc_off_accepts.size() < updates || alloc_off_access < 0) begin
      @(negedge clk);
      if (alloc_off_access < 0 && model.req_sync2 && !model.core_ack)
        alloc_off_access = cycle;
      @(posedge clk);
      if (count_updates != accepted) begin
        accepted = count_updates;
        alloc_off_accepts.push_back(last_accept);
      end
    end
  endtask

  // a stream of joined pairs with a CONTROL write that sets or clears the bit
  // A pair's request probes two cycles after its second update is accepted and
  // takes the bit as it was at the start of that cycle.
  task automatic alloc_off_trial(int trial, logic set_bit, int delay, output int offset);
    longint line;
    addr_t  key [ALLOC_OFF_PAIRS + 1];
    addr_t  t1 [ALLOC_OFF_PAIRS];
    int     e1 [ALLOC_OFF_PAIRS];
    int     e2 [ALLOC_OFF_PAIRS];
    longint probe [ALLOC_OFF_PAIRS];
    logic   seen_bit;
    logic   written [ALLOC_OFF_PAIRS];
    int     meeting;
    int     first;
    int     last;

    line = alloc_off_stream_line(trial);
    for (int i = 0; i <= ALLOC_OFF_PAIRS; i++)
      key[i] = at(line + 2 * i, 0);
    for (int i = 0; i < ALLOC_OFF_PAIRS; i++) begin
      e1[i] = 4 + i % 8;
      t1[i] = at(line + 2 * i + 1, 1 + i % 4);
      e2[i] = 9 + i % 4;
    end
    // the old value of the bit
    reg_write(REG_CONTROL, set_bit ? 32'h7 : 32'hF);
    tick(10);

    // start the stream at a fixed phase of reg_clk
    // The first tick ends on a clk edge, so each step of the delay moves the
    // stream by exactly one cycle against the register access.
    @(posedge reg_clk);
    tick(delay + 1);
    fork
      watch_alloc_off(2 * ALLOC_OFF_PAIRS);
      begin
        for (int i = 0; i < ALLOC_OFF_PAIRS; i++)
          train_pair(key[i], e1[i], t1[i], e2[i], key[i + 1], quiet());
        reg_write(REG_CONTROL, set_bit ? 32'hF : 32'h7);
      end
    join
    wait_updates();
    tick(6);

    // expected outcome of each request from its probe cycle
    meeting = -1;
    offset = -1;
    for (int i = 0; i < ALLOC_OFF_PAIRS; i++) begin
      probe[i] = alloc_off_accepts[2 * i + 1] + 2;
      seen_bit = probe[i] <= alloc_off_access ? !set_bit : set_bit;
      written[i] = !seen_bit;
      if (probe[i] == alloc_off_access || probe[i] == alloc_off_access + 1) begin
        meeting = i;
        offset = int'(probe[i] - alloc_off_access);
      end
    end
    if (meeting < 0) begin
      $display("cycle %0d: CONTROL written in cycle %0d, no request probes in it or after it",
               cycle, alloc_off_access);
      return;
    end
    $display("cycle %0d: CONTROL written in cycle %0d, pair %0d of %0d probes %0d cycle(s) later",
             cycle, alloc_off_access, meeting, ALLOC_OFF_PAIRS, offset);
    if (meeting < 3 || meeting > ALLOC_OFF_PAIRS - 4)
      fail("the CONTROL write fell near an end of the stream");

    // walk the pairs around the write
    // Pair tags wrap after 16 pairs, so the walk is checked as soon as it ends.
    first = meeting - 3;
    last = meeting + 3;
    redirect(key[first], 4'(trial));
    tick(last - first + 4);
    for (int i = first; i <= last; i++) begin
      if (written[i])
        expect_pair(key[i], e1[i], t1[i], e2[i]);
      else
        expect_miss(key[i]);
      l0_alloc_off_checks++;
    end
  endtask

  // pair writes dropped, invalidates applied, and the write meeting a request
  task automatic exercise_l0_alloc_off();
    addr_t held;
    addr_t fresh;
    addr_t straddle;
    addr_t straddle_t1;
    int    entry;
    int    trial;
    int    offset;
    logic  met_at;
    logic  met_after;

    // a pair in level 0 before the bit is set
    $display("cycle %0d: CONTROL.L0_ALLOC_OFF, pair writes while the bit is set", cycle);
    held = at(ALLOC_OFF_LINE, 3);
    fresh = at(ALLOC_OFF_LINE + 42'h10, 1);
    straddle = at(ALLOC_OFF_LINE + 42'h20, 5);
    straddle_t1 = at(ALLOC_OFF_LINE + 42'h21, 2);
    train_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9, at(ALLOC_OFF_LINE + 42'h50, 0), quiet());
    wait_updates();
    tick(6);
    fetch(held);
    expect_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9);
    entry = entry_of(held);
    if (entry < 0)
      fail("no level-0 entry for a trained pair");

    // a new key and a rewrite of the held key, both dropped
    reg_write(REG_CONTROL, 32'hF);
    expect_control(32'hF);
    train_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7, at(ALLOC_OFF_LINE + 42'h70, 0), quiet());
    train_pair(held, 2, at(ALLOC_OFF_LINE + 42'h80, 3), 11, at(ALLOC_OFF_LINE + 42'h90, 0), quiet());
    wait_updates();
    tick(6);
    fetch(fresh);
    expect_miss(fresh);
    l0_alloc_off_checks++;
    fetch(held);
    expect_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9);
    l0_alloc_off_checks++;
    if (entry_of(held) != entry)
      fail($sformatf("the held pair moved from level-0 entry %0d to %0d", entry, entry_of(held)));
    l0_alloc_off_checks++;

    // An invalidate is a level-0 request without the pair flag and must pass.
    $display("cycle %0d: invalidate of entry %0d while CONTROL.L0_ALLOC_OFF is set", cycle, entry);
    send(branch(held, 6, held, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
    wait_updates();
    tick(6);
    fetch(held);
    expect_miss(held);
    l0_alloc_off_checks++;

    // first half kept while set, second half joined after the clear
    $display("cycle %0d: a pair joined across the clear of CONTROL.L0_ALLOC_OFF", cycle);
    send(branch(straddle, 4, straddle_t1, 1'b1, 1'b0, 1'b0), quiet());
    wait_updates();
    tick(6);
    reg_write(REG_CONTROL, 32'h7);
    expect_control(32'h7);
    send(branch(straddle_t1, 12, at(ALLOC_OFF_LINE + 42'hA0, 0), 1'b1, 1'b0, 1'b1), quiet());
    train_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7, at(ALLOC_OFF_LINE + 42'h70, 0), quiet());
    wait_updates();
    tick(6);
    // The dropped requests left the replacement pointer after the held entry.
    fetch(straddle);
    expect_pair(straddle, 4, straddle_t1, 12);
    l0_alloc_off_checks++;
    if (entry_of(straddle) != (entry + 1) % L0_ENTRIES_BENCH)
      fail($sformatf("level-0 entry %0d allocated after entry %0d", entry_of(straddle), entry));
    l0_alloc_off_checks++;
    fetch(fresh);
    expect_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7);
    l0_alloc_off_checks++;
    if (entry_of(fresh) != (entry + 2) % L0_ENTRIES_BENCH)
      fail($sformatf("level-0 entry %0d allocated after entry %0d", entry_of(fresh), entry + 1));
    l0_alloc_off_checks++;

    // the write meets a request, setting and then clearing the bit
    // Joined pairs make a request every other cycle, so the stream is moved by
    // one cycle until one trial has a request that probes in the cycle of the
    // write and another has one that probes in the cycle after it.
    trial = 0;
    for (int way = 0; way < 2; way++) begin
      if (way == 0)
        $display("cycle %0d: CONTROL write setting L0_ALLOC_OFF under pair writes", cycle);
      else
        $display("cycle %0d: CONTROL write clearing L0_ALLOC_OFF under pair writes", cycle);
      met_at = 1'b0;
      met_after = 1'b0;
      for (int delay = 0; delay < 4 && !(met_at && met_after); delay++) begin
        alloc_off_trial(trial, way == 0, delay, offset);
        if (offset == 0)
          met_at = 1'b1;
        if (offset == 1)
          met_after = 1'b1;
        trial++;
      end
      if (!met_at || !met_after)
        fail("no level-0 request probed in the cycle of the CONTROL write or the one after");
    end
    expect_control(32'h7);
    read_all_registers();
  endtask

  // level-1 allocation, overrides and invalidates
  task automatic test_level1();
    longint l1_before;
    longint l2_before;
    addr_t  key;
    cycle_limit = 12000;
    start_up();
    first_redirect(at(42'h60000, 0), 4'd1);
    wait_scrub();
    tick(5);

    // one allocation a cycle while pairs stream; these pairs lose their level-1 reads
    $display("cycle %0d: sixteen allocations while pairs stream", cycle);
    for (int j = 0; j < 16; j++)
      send(branch(at(42'h61014 + 2 * j, 0), 6, at(42'h61016 + 2 * j, 3), 1'b1, 1'b1, 1'b0), '0);
    redirect_at(cycle + 3, at(42'h61000, 0), 4'd2);
    tick(150);

    // the same stream checked at level 1
    $display("cycle %0d: the stream again", cycle);
    l1_before = count_l1_overrides;
    redirect(at(42'h61000, 0), 4'd3);
    tick(80);
    if (count_l1_overrides == l1_before)
      fail("no level-1 override on the allocated lines");

    // invalidate with a level-1 hit, and an allocation into the hit way
    $display("cycle %0d: level-1 invalidate and rewrite", cycle);
    send(branch(at(42'h61014, 0), 6, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b0, 0, 1'b1, 1'b0, 1'b1));
    send(branch(at(42'h61016, 0), 6, at(42'h63000, 0), 1'b1, 1'b1, 1'b0),
         hand_meta(1'b0, 0, 1'b1, 1'b1, 1'b1));
    wait_updates();
    tick(10);
    fetch(at(42'h61014, 0));
    tick(10);
    fetch(at(42'h61016, 1));
    tick(10);

    // two ways with the same slot, where the lower way wins
    $display("cycle %0d: duplicate level-1 entries", cycle);
    send(branch(at(42'h61040, 0), 4, at(42'h64500, 0), 1'b1, 1'b1, 1'b0), '0);
    send(branch(at(42'h61040, 0), 4, at(42'h64600, 0), 1'b1, 1'b1, 1'b0), '0);
    send(branch(at(42'h61041, 0), 2, at(42'h64700, 0), 1'b1, 1'b1, 1'b0), '0);
    wait_updates();
    tick(10);
    fetch(at(42'h61040, 0));
    tick(10);
    fetch(at(42'h61040, 5));
    tick(10);

    // a level-0 pair whose block 1 disagrees with copy B
    $display("cycle %0d: level-1 override of block 1", cycle);
    key = at(42'h64000, 0);
    train_pair(key, 5, at(42'h64100, 2), 9, at(42'h64200, 0), quiet());
    send(branch(at(42'h64100, 0), 7, at(42'h64300, 0), 1'b1, 1'b1, 1'b1), '0);
    wait_updates();
    tick(10);
    l1_before = count_l1_overrides;
    fetch(key);
    expect_overrides(l1_before, count_l2_overrides, 1, 0);
    expect_flush(key, 5, 1'b1);

    // level 1 switched off
    $display("cycle %0d: CONTROL.L1_ENABLE clear", cycle);
    reg_write(REG_CONTROL, 32'h6);
    l1_before = count_l1_overrides;
    fetch(key);
    fetch(at(42'h61020, 0));
    expect_overrides(l1_before, count_l2_overrides, 0, 0);
    reg_write(REG_CONTROL, 32'h7);
    fetch(at(42'h61020, 0));
    tick(20);
    read_all_registers();
  endtask

  // level-2 allocation, arbitration, drops and replacement
  task automatic test_level2();
    longint l1_before;
    longint l2_before;
    addr_t  a;
    addr_t  loop0, loop1;
    logic [31:0] count_before, count_after;
    longint line;
    cycle_limit = 14000;
    start_up();
    first_redirect(at(42'h90000, 0), 4'd1);
    wait_scrub();
    tick(5);

    // a level-2 hit on a level-0 and level-1 miss, whose target is in level 1
    $display("cycle %0d: level-2 override then level-1 override at its target", cycle);
    send(branch(at(42'h70003, 0), 5, at(42'h71000, 2), 1'b1, 1'b0, 1'b0), l2_only());
    send(branch(at(42'h71000, 0), 9, at(42'h72000, 0), 1'b1, 1'b1, 1'b0), '0);
    wait_updates();
    tick(20);
    l1_before = count_l1_overrides;
    l2_before = count_l2_overrides;
    fetch(at(42'h70003, 0));
    tick(10);
    expect_overrides(l1_before, l2_before, 1, 1);
    expect_flush(at(42'h71000, 2), 9, 1'b1);

    // two updates to one set in consecutive cycles
    $display("cycle %0d: two updates to one level-2 set", cycle);
    line = 42'h70007;
    send(branch(at(line, 0), 8, at(42'h73000, 0), 1'b1, 1'b0, 1'b0), l2_only());
    send(branch(at(line, 0), 3, at(42'h74000, 0), 1'b1, 1'b0, 1'b0), l2_only());
    wait_updates();
    tick(20);
    fetch(at(line, 0));
    expect_flush(at(line, 0), 3, 1'b0);
    fetch(at(line, 4));
    expect_flush(at(line, 4), 8, 1'b0);
    l2_before = count_l2_overrides;
    fetch(at(line, 9));
    expect_overrides(count_l1_overrides, l2_before, 0, 0);

    // eight requests to one bank fill its queue and drop, while levels 0 and 1 still learn
    $display("cycle %0d: level-2 queue filled past its last slot", cycle);
    expect_register(REG_L2_DROPS, 32'd0);
    for (int m = 0; m < 4; m++) begin
      send(branch(at(42'h7000B + 16 * m, 1), 7, at(42'h7010F + 16 * m, 2), 1'b1, 1'b1, 1'b0), '0);
      send(branch(at(42'h7010F + 16 * m, 2), 10, at(42'h75000 + 16 * m, 0), 1'b1, 1'b1, 1'b1), '0);
    end
    wait_updates();
    tick(40);
    reg_read(REG_L2_DROPS, count_after);
    if (count_after == 0)
      fail("no level-2 request was dropped");
    for (int m = 0; m < 4; m++) begin
      fetch(at(42'h7000B + 16 * m, 1));
      expect_pair(at(42'h7000B + 16 * m, 1), 7, at(42'h7010F + 16 * m, 2), 10);
    end

    // fill the ways of one set, then use the replacement counter
    $display("cycle %0d: replacement in one level-2 set", cycle);
    line = 42'h70013;
    for (int k = 0; k < 6; k++) begin
      send(branch(at(line, 0), k, at(42'h76000 + k, 0), 1'b1, 1'b0, 1'b0), l2_only());
      tick(8);
    end
    send(branch(at(line + 42'h400, 0), 1, at(42'h76100, 0), 1'b1, 1'b0, 1'b0), l2_only());
    send(branch(at(line, 0), 3, at(42'h76003, 0), 1'b1, 1'b0, 1'b0), l2_only());
    wait_updates();
    tick(20);
    fetch(at(line, 0));
    expect_flush(at(line, 0), 3, 1'b0);
    fetch(at(line + 42'h400, 0));
    expect_flush(at(line + 42'h400, 0), 1, 1'b0);

    // invalidate in level 2, with and without a match
    $display("cycle %0d: level-2 invalidates", cycle);
    send(branch(at(line, 0), 3, 0, 1'b0, 1'b1, 1'b0), '0);
    send(branch(at(line, 0), 7, 0, 1'b0, 1'b1, 1'b0), '0);
    wait_updates();
    tick(20);
    fetch(at(line, 0));
    expect_flush(at(line, 0), 4, 1'b0);

    // level 2 switched off
    $display("cycle %0d: CONTROL.L2_ENABLE clear", cycle);
    reg_write(REG_CONTROL, 32'h5);
    l2_before = count_l2_overrides;
    fetch(at(line, 0));
    expect_overrides(count_l1_overrides, l2_before, 0, 0);
    reg_write(REG_CONTROL, 32'h7);

    // a loop that reads bank 3 every cycle while its engine works
    $display("cycle %0d: engine refused by a loop in the same bank", cycle);
    loop0 = at(42'h80003, 0);
    loop1 = at(42'h80007, 0);
    train_pair(loop0, 15, at(42'h80100, 0), 15, loop1, quiet());
    train_pair(loop1, 15, at(42'h80200, 0), 15, loop0, quiet());
    wait_updates();
    tick(6);
    redirect(loop0, 4'd0);
    tick(20);
    reg_read(REG_L2_UNCHECKED, count_before);
    for (int k = 0; k < 6; k++) begin
      send(branch(at(42'h8100F + 4 * k, 0), k, at(42'h82000 + k, 0), 1'b1, 1'b0, 1'b0), l2_only());
      tick(6);
    end
    tick(40);
    reg_read(REG_L2_UNCHECKED, count_after);
    if (count_after - count_before < 12)
      fail($sformatf("only %0d level-2 reads lost to the engine", count_after - count_before));
    fetch(at(42'h8100F + 4 * 5, 0));
    expect_flush(at(42'h8100F + 4 * 5, 0), 5, 1'b0);

    // the same with level 2 switched off, where FA still asks for its bank
    $display("cycle %0d: engine against the loop with CONTROL.L2_ENABLE clear", cycle);
    redirect(loop0, 4'd6);
    reg_write(REG_CONTROL, 32'h5);
    for (int k = 0; k < 4; k++) begin
      send(branch(at(42'h8200F + 4 * k, 0), k, at(42'h83000 + k, 0), 1'b1, 1'b0, 1'b0), l2_only());
      tick(5);
    end
    tick(40);
    reg_write(REG_CONTROL, 32'h7);
    fetch(at(42'h8200F + 4 * 3, 0));
    expect_flush(at(42'h8200F + 4 * 3, 0), 3, 1'b0);
    read_all_registers();
  endtask

  // overrides meeting each other and redirects
  task automatic test_overrides();
    longint l1_before;
    longint l2_before;
    longint r;
    longint pa, pb, pc;
    cycle_limit = 8000;
    start_up();
    first_redirect(at(42'hA0000, 0), 4'd1);
    wait_scrub();
    tick(5);

    pa = 42'h80001;
    pb = 42'h83001;
    pc = 42'h88002;
    send(branch(at(pa, 0), 4, at(42'h81000, 0), 1'b1, 1'b0, 1'b0), l2_only());
    send(branch(at(pa + 2, 0), 6, at(42'h82000, 0), 1'b1, 1'b1, 1'b0), '0);
    send(branch(at(pb, 0), 5, at(42'h84000, 0), 1'b1, 1'b0, 1'b0), l2_only());
    send(branch(at(pb + 1, 0), 3, at(42'h85000, 0), 1'b1, 1'b1, 1'b1), '0);
    send(branch(at(pc + 2, 0), 6, at(42'h89000, 0), 1'b1, 1'b1, 1'b0), '0);
    wait_updates();
    tick(30);

    // a level-2 override of P and a level-1 override of P+1 in one cycle
    $display("cycle %0d: two overrides in one cycle", cycle);
    l1_before = count_l1_overrides;
    l2_before = count_l2_overrides;
    fetch(at(pa, 0));
    tick(10);
    expect_overrides(l1_before, l2_before, 0, 1);
    expect_flush(at(pa, 0), 4, 1'b0);

    // a level-1 and then a level-2 override of one pair
    $display("cycle %0d: level-1 then level-2 override of one pair", cycle);
    l1_before = count_l1_overrides;
    l2_before = count_l2_overrides;
    fetch(at(pb, 0));
    tick(10);
    expect_overrides(l1_before, l2_before, 1, 1);
    expect_flush(at(pb, 0), 5, 1'b0);

    // a redirect in the cycle of a level-1 override
    $display("cycle %0d: redirect where a level-1 override is due", cycle);
    l1_before = count_l1_overrides;
    l2_before = count_l2_overrides;
    r = cycle + 3;
    redirect_at(r, at(pa + 2, 0), 4'd8);
    redirect_at(r + 6, at(42'h86000, 0), 4'd12);
    tick(30);
    expect_overrides(l1_before, l2_before, 0, 0);

    // a redirect in the cycle of a level-2 override, which also takes a level-1 override
    $display("cycle %0d: redirect where both overrides are due", cycle);
    r = cycle + 3;
    redirect_at(r, at(pa, 0), 4'd3);
    redirect_at(r + 7, at(42'h86100, 0), 4'd0);
    tick(30);
    expect_overrides(l1_before, l2_before, 0, 0);

    // a redirect in a flush cycle that names a pair the flush drops
    $display("cycle %0d: redirect in a flush cycle, dropped pair", cycle);
    r = cycle + 3;
    redirect_at(r, at(pa + 2, 0), 4'd8);
    redirect_at(r + 7, at(42'h87000, 0), 4'd10);
    tick(40);
    expect_overrides(l1_before, l2_before, 2, 0);

    // the same with a level-2 flush
    $display("cycle %0d: redirect in a level-2 flush cycle, dropped pair", cycle);
    l1_before = count_l1_overrides;
    r = cycle + 3;
    redirect_at(r, at(pa, 0), 4'd1);
    redirect_at(r + 8, at(42'h87100, 0), 4'd2);
    tick(40);
    expect_overrides(l1_before, l2_before, 0, 2);

    // a redirect in a flush cycle that names an older pair
    $display("cycle %0d: redirect in a flush cycle, older pair", cycle);
    l1_before = count_l1_overrides;
    l2_before = count_l2_overrides;
    r = cycle + 3;
    redirect_at(r, at(pc, 0), 4'd4);
    redirect_at(r + 8, at(42'h87200, 0), 4'd5);
    tick(40);
    expect_overrides(l1_before, l2_before, 1, 0);
    read_all_registers();
  endtask

  // every register, field and counter
  task automatic test_registers();
    logic [15:0] counters [9] = '{REG_PAIRS, REG_L0_HITS, REG_L1_OVERRIDES, REG_L2_OVERRIDES,
                                  REG_REDIRECTS, REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
                                  REG_L1_UNCHECKED};
    logic [15:0] unmapped [7] = '{16'h000C, 16'h0034, 16'h0002, 16'h0005, 16'h0104,
                                  16'h8004, 16'hFFFC};
    logic [31:0] rdata;
    logic        completed;
    longint      stop;
    cycle_limit = 30000;
    start_up();
    fork
      first_redirect(at(42'hB0000, 0), 4'd2);
      begin
        $display("cycle %0d: ID, CONTROL and STATUS during the scrub", cycle);
        expect_register(REG_STATUS, 32'h2);
        expect_register(REG_ID, ID_VALUE);
        expect_l1_unchecked(32'd0);
      end
    join
    wait_scrub();
    expect_register(REG_STATUS, 32'h3);
    expect_register(REG_CONTROL, 32'h7);

    // read-only and unmapped addresses ignore writes
    $display("cycle %0d: read-only and unmapped addresses", cycle);
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h3);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFF8);
      expect_register(unmapped[i], 32'h0);
    end
    expect_register(REG_CONTROL, 32'h7);

    // every CONTROL value, with the unused bits set
    $display("cycle %0d: CONTROL values", cycle);
    for (int v = 0; v < 8; v++) begin
      reg_write(REG_CONTROL, 32'hA5A5_A5A0 | v);
      expect_register(REG_CONTROL, 32'(v));
      tick(20);
    end
    reg_write(REG_CONTROL, 32'h7);

    // a write returns the old value
    reg_write(REG_L2_DROPS, 32'h1234_5678);
    register_access(1'b1, REG_L2_DROPS, 32'h0, rdata, completed);
    if (rdata !== 32'h1234_5678)
      fail("a write did not return the register's old value");
    expect_register(REG_L2_DROPS, 32'h0);
    exercise_l1_unchecked();

    // every counter written while it counts, and read back
    $display("cycle %0d: counters written while they count", cycle);
    make_pool(42'hB1000);
    random_fetch = 1'b1;
    random_updates = 1'b1;
    redirect_rate = 80;
    update_rate = 950;
    for (int round = 0; round < 3; round++)
      foreach (counters[i]) begin
        reg_write(counters[i], round == 1 ? 32'hFFFF_FFF0 + i : random32());
        reg_read(counters[i], rdata);
      end

    // random handshake timing, starting with level-0 allocation off
    $display("cycle %0d: random register traffic, starting with CONTROL.L0_ALLOC_OFF set", cycle);
    reg_write(REG_CONTROL, 32'hF);
    random_hold = 1'b1;
    for (int k = 0; k < 40; k++)
      random_register_access();
    random_hold = 1'b0;
    random_fetch = 1'b0;
    random_updates = 1'b0;
    tick(40);
    reg_write(REG_CONTROL, 32'h7);
    read_all_registers();
    exercise_l0_alloc_off_register();
  endtask

  // CONTROL.L0_ALLOC_OFF written, read back and reset
  task automatic exercise_l0_alloc_off_register();
    logic [31:0] rdata;
    logic        completed;

    // bit 3 beside every value of bits 2:0
    $display("cycle %0d: CONTROL.L0_ALLOC_OFF written and read back", cycle);
    expect_control(32'h7);
    reg_write(REG_CONTROL, 32'hF);
    expect_control(32'hF);
    for (int v = 0; v < 8; v++) begin
      reg_write(REG_CONTROL, 32'h5A5A_5A58 | v);
      expect_control(32'h8 | v);
    end

    // clear the bit, and see it in the old value a write returns
    reg_write(REG_CONTROL, 32'hF);
    register_access(1'b1, REG_CONTROL, 32'h7, rdata, completed);
    if (rdata !== 32'hF)
      fail($sformatf("a CONTROL write returned %08h, expected the old value 0000000f", rdata));
    l0_alloc_off_checks++;
    expect_control(32'h7);

    // kept by a register-port reset, cleared by a core reset
    $display("cycle %0d: CONTROL.L0_ALLOC_OFF across both resets", cycle);
    reg_write(REG_CONTROL, 32'hF);
    port_reset(MIN_PORT_RESET);
    expect_control(32'hF);
    core_reset(MIN_CORE_RESET);
    fork
      first_redirect(at(42'hB9000, 0), 4'd4);
      expect_control(32'h7);
    join
    wait_scrub();
    expect_control(32'h7);
    read_all_registers();
  endtask

  // L1_UNCHECKED in mid-traffic, against a write, with level 1 off and across resets
  task automatic exercise_l1_unchecked();
    logic [31:0] base;
    logic [31:0] value;
    longint      accepted;
    longint      first, last;

    // a burst of copy-A writes under the sequential stream, read while it runs
    $display("cycle %0d: L1_UNCHECKED during a burst of level-1 allocations", cycle);
    check_l1_unchecked(base);
    l1_lost_at.delete();
    record_l1_lost = 1'b1;
    accepted = count_updates;
    send_allocations(160, 42'h1550_0000);
    wait_accepted(accepted + 10);
    check_l1_unchecked(value);
    check_l1_unchecked(value);
    wait_updates();
    tick(10);
    check_l1_unchecked(value);
    $display("cycle %0d: %0d pairs lost their copy-A read", cycle, l1_lost_at.size());
    if (l1_lost_at.size() < 100 || value - base != 32'(l1_lost_at.size()))
      fail($sformatf("L1_UNCHECKED moved by %0d, the stream had %0d unchecked pairs",
                     value - base, l1_lost_at.size()));

    // a write while the counter moves every cycle
    // The core performs the access somewhere between the request and the acknowledge,
    // so the bench checks that every cycle in that span has an increment due.
    $display("cycle %0d: L1_UNCHECKED written while it counts", cycle);
    l1_lost_at.delete();
    accepted = count_updates;
    send_allocations(160, 42'h1560_0000);
    wait_accepted(accepted + 10);
    reg_write(REG_L1_UNCHECKED, 32'hFFFF_FFC0);
    first = request_cycle + 1;
    last = ack_rise_cycle - 1;
    $display("cycle %0d: write performed between cycles %0d and %0d", cycle, first, last);
    if (l1_lost_within(first, last) != last - first + 1)
      fail($sformatf("cycles %0d to %0d of the L1_UNCHECKED write are not all counting",
                     first, last));
    check_l1_unchecked(value);
    wait_updates();
    tick(10);
    check_l1_unchecked(value);
    $display("cycle %0d: L1_UNCHECKED reads %08h", cycle, value);
    if (value - 32'hFFFF_FFC0 < 32'(l1_lost_within(last + 1, cycle)) ||
        value - 32'hFFFF_FFC0 > 32'(l1_lost_within(first + 1, cycle)))
      fail($sformatf("L1_UNCHECKED reads %08h after the write", value));
    record_l1_lost = 1'b0;

    // no count with level 1 switched off
    $display("cycle %0d: L1_UNCHECKED with CONTROL.L1_ENABLE clear", cycle);
    reg_write(REG_CONTROL, 32'h6);
    check_l1_unchecked(base);
    accepted = count_updates;
    send_allocations(60, 42'h1570_0000);
    wait_accepted(accepted + 10);
    check_l1_unchecked(value);
    wait_updates();
    tick(10);
    expect_l1_unchecked(base);
    reg_write(REG_CONTROL, 32'h7);

    // kept by a register-port reset, cleared by a core reset
    $display("cycle %0d: L1_UNCHECKED across both resets", cycle);
    if (base == 0)
      fail("L1_UNCHECKED is zero before the resets");
    port_reset(MIN_PORT_RESET);
    after_port_reset();
    expect_l1_unchecked(base);
    core_reset(MIN_CORE_RESET);
    fork
      first_redirect(at(42'hB8000, 0), 4'd6);
      expect_l1_unchecked(32'd0);
    join
    wait_scrub();

    // counting again from zero
    l1_lost_at.delete();
    record_l1_lost = 1'b1;
    send_allocations(40, 42'h1580_0000);
    wait_updates();
    tick(10);
    expect_l1_unchecked(32'(l1_lost_at.size()));
    record_l1_lost = 1'b0;
    if (l1_lost_at.size() == 0)
      fail("no pair lost its copy-A read after the core reset");
  endtask

  // each reset alone and together, at minimum length, in mid-traffic
  task automatic test_resets();
    logic [31:0] rdata;
    cycle_limit = 30000;
    start_up();
    make_pool(42'hC0000);
    first_redirect(pool[0], 4'd5);
    wait_scrub();
    random_fetch = 1'b1;
    random_updates = 1'b1;
    redirect_rate = 40;
    update_rate = 700;
    tick(300);

    // core reset alone with a register transfer in flight
    $display("cycle %0d: core reset in mid-traffic", cycle);
    fork
      reg_read(REG_PAIRS, rdata);
      begin
        tick(3);
        core_reset(MIN_CORE_RESET);
      end
    join
    after_core_reset();
    tick(300);

    // redirects and updates during a core reset
    $display("cycle %0d: redirects and updates during a core reset", cycle);
    fork
      core_reset(MIN_CORE_RESET);
      begin
        tick(10);
        for (int k = 0; k < 5; k++)
          redirect_at(cycle + 8 * k, pool[k], 4'(k));
        send(branch(pool[1], 3, pool[2], 1'b1, 1'b1, 1'b0), '0);
      end
    join
    after_core_reset();
    tick(300);

    // register-port reset alone in mid-transfer
    $display("cycle %0d: register-port reset in mid-transfer", cycle);
    fork
      reg_write(REG_CONTROL, 32'h3);
      begin
        repeat (2) @(posedge reg_clk);
        port_reset(MIN_PORT_RESET);
      end
    join
    after_port_reset();
    tick(100);

    // both resets at minimum length, together
    $display("cycle %0d: both resets together", cycle);
    fork
      reg_read(REG_UPDATES, rdata);
      core_reset(MIN_CORE_RESET);
      port_reset(MIN_PORT_RESET);
    join
    fork
      after_core_reset();
      after_port_reset();
    join
    tick(300);

    // the register-port reset inside the core reset, and the other way round
    $display("cycle %0d: overlapping resets", cycle);
    fork
      core_reset(3 * MIN_CORE_RESET);
      begin
        tick(20);
        port_reset(MIN_PORT_RESET);
      end
    join
    fork
      after_core_reset();
      after_port_reset();
    join
    tick(100);
    fork
      port_reset(4 * MIN_PORT_RESET);
      begin
        tick(20);
        core_reset(MIN_CORE_RESET);
      end
    join
    fork
      after_core_reset();
      after_port_reset();
    join
    tick(300);
    random_fetch = 1'b0;
    random_updates = 1'b0;
    tick(20);

    // an update offered while the core reset takes hold
    $display("cycle %0d: update held on the port from the fall of rst_n", cycle);
    hold_through_core_reset();
    after_core_reset();
    tick(20);
    read_all_registers();
  endtask

  // offer one update in every cycle from the fall of rst_n until the reset has acted
  // The update is taken in the entry lag and lost with the reset, which is allowed.
  // Once the reset acts, drive_core fails on any handshake.
  task automatic hold_through_core_reset();
    update_t u;
    string   cycles;
    wait_updates();
    u.branch = branch(at(42'hC_8000, 2), 9, at(42'hC_9000, 4), 1'b1, 1'b1, 1'b0);
    u.from_record = 1'b0;
    u.meta = '0;
    held_word = word_of(u);
    held_taken.delete();
    hold_update = 1'b1;
    fork
      core_reset(MIN_CORE_RESET);
      begin
        while (core_pin)
          @(posedge clk);
        while (cycle < core_fall + 8)
          @(posedge clk);
        hold_update = 1'b0;
        if (held_taken.size() == 0)
          fail("held update never accepted, up_ready was low at the fall of rst_n");
        foreach (held_taken[i])
          cycles = {cycles, $sformatf(" %0d", held_taken[i])};
        $display("cycle %0d: rst_n fell in cycle %0d, held update accepted in cycles%s",
                 cycle, core_fall, cycles);
      end
    join
  endtask

  // a redirect, an update and a register request right after a core reset
  task automatic after_core_reset();
    logic [31:0] rdata;
    fork
      first_redirect(pool[below(pool.size())], 4'(below(16)));
      reg_read(REG_STATUS, rdata);
      begin
        send(branch(pool[3], 5, pool[4], 1'b1, 1'b1, 1'b0), '0);
        while (first_accept < 0)
          @(posedge clk);
        if (first_accept != core_rise + 259 && first_accept != core_rise + 260)
          fail($sformatf("first update accepted %0d cycles after the reset",
                         first_accept - core_rise));
      end
    join
  endtask

  // a register request at the latest exit lag of the register port
  task automatic after_port_reset();
    logic [31:0] rdata;
    reg_read(REG_CONTROL, rdata);
  endtask

  // resets started in every cycle of a register transfer
  task automatic test_reset_sweep();
    logic [31:0] rdata;
    logic        completed;
    int          kind;
    cycle_limit = 60000;
    start_up();
    make_pool(42'hD0000);
    first_redirect(pool[0], 4'd5);
    wait_scrub();

    // core reset started at every clk cycle of a transfer
    $display("cycle %0d: core reset swept over a register transfer", cycle);
    for (int d = 0; d < 100; d++) begin
      kind = d % 3;
      fork
        case (kind)
          0: register_access(1'b1, REG_CONTROL, 32'(d % 8), rdata, completed);
          1: register_access(1'b0, REG_REDIRECTS, 32'h0, rdata, completed);
          default: register_access(1'b1, REG_L2_DROPS, 32'(d), rdata, completed);
        endcase
        begin
          while (!rp_req)
            @(posedge clk);
          tick(d);
          core_reset(MIN_CORE_RESET);
          first_redirect(pool[d % pool.size()], 4'(d));
        end
      join
      tick(4);
    end
    reg_write(REG_CONTROL, 32'h7);
    read_all_registers();

    // register-port reset started across a transfer
    $display("cycle %0d: register-port reset swept over a register transfer", cycle);
    for (int d = 0; d < 110; d += 3) begin
      fork
        register_access(d % 2 == 0, REG_REDIRECTS, 32'(d), rdata, completed);
        begin
          while (!rp_req)
            @(posedge clk);
          tick(d);
          port_reset(MIN_PORT_RESET);
        end
      join
      after_port_reset();
    end
    read_all_registers();
  endtask

  // random traffic on all three interfaces
  task automatic test_random();
    longint stop;
    logic   done;
    cycle_limit = 60000;
    start_up();
    make_pool(42'hE0000 + 42'h10000 * seed);
    first_redirect(pool[0], 4'd0);
    wait_scrub();
    random_fetch = 1'b1;
    random_updates = 1'b1;
    redirect_rate = 20 + 10 * (seed % 3);
    update_rate = 600 + 150 * (seed % 3);
    random_hold = 1'b1;
    done = 1'b0;
    $display("cycle %0d: random traffic", cycle);
    fork
      begin
        while (!done) begin
          random_register_access();
          tick(below(60));
        end
      end
      begin
        tick(20000);
        $display("cycle %0d: core reset", cycle);
        core_reset(MIN_CORE_RESET + below(40));
        first_redirect(pool[1], 4'd3);
        tick(15000);
        $display("cycle %0d: register-port reset", cycle);
        port_reset(MIN_PORT_RESET + below(4));
        tick(15000);
        done = 1'b1;
      end
    join
    random_fetch = 1'b0;
    random_updates = 1'b0;
    random_hold = 1'b0;
    tick(20);
    reg_write(REG_CONTROL, 32'h7);
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // Corner tests

  localparam longint CORNER_KEY_LINE = 42'h1_2345_6000;
  localparam longint CORNER_T1_LINE = 42'h2_3456_7000;
  localparam longint CORNER_L2_REGION = 42'h9_6A5A;
  localparam longint CORNER_TARGET_REGION = 42'h5_3C70;
  localparam longint CORNER_RESET_REGION = 42'h3_1D0C;
  localparam addr_t  CORNER_QUEUE_KEY = {42'h3FF_FFDF_F5BF, 4'h2};
  localparam addr_t  CORNER_QUEUE_T1 = {42'h3FF_FFEF_FFDF, 4'h5};

  // level-0 keys and their contents
  addr_t      corner_key [L0_ENTRIES_BENCH];
  logic [3:0] corner_e1 [L0_ENTRIES_BENCH];
  addr_t      corner_t1 [L0_ENTRIES_BENCH];
  logic [3:0] corner_e2 [L0_ENTRIES_BENCH];
  int         corner_entry [L0_ENTRIES_BENCH];
  logic       corner_live [L0_ENTRIES_BENCH];
  int         corner_pointer = 0;
  addr_t      corner_exit;

  // line of a level-2 bank and row
  function automatic longint bank_line(longint region, int row, int bank);
    return (region << 10) | longint'((row & 255) << 2) | longint'(bank & 3);
  endfunction

  function automatic addr_t corner_next(int k);
    return k + 1 < L0_ENTRIES_BENCH ? corner_key[k + 1] : corner_exit;
  endfunction

  task automatic corner_fetch(addr_t a);
    redirect(a, 4'(corner_below(16)));
    tick(14);
  endtask

  // write key k's pair, chained to key k + 1
  // The bench follows the replacement pointer, so it knows each key's entry.
  task automatic corner_write(int k, addr_t t1);
    int first;
    first = int'(corner_key[k][3:0]);
    corner_e1[k] = 4'(first + corner_below(16 - first));
    corner_t1[k] = t1;
    corner_e2[k] = 4'(int'(t1[3:0]) + corner_below(16 - int'(t1[3:0])));
    if (!corner_live[k]) begin
      corner_entry[k] = corner_pointer;
      corner_pointer = (corner_pointer + 1) % L0_ENTRIES_BENCH;
    end
    corner_live[k] = 1'b1;
    train_pair(corner_key[k], corner_e1[k], t1, corner_e2[k], corner_next(k), quiet());
  endtask

  // check one presented pair
  task automatic corner_expect(int k, logic [3:0] tag, longint presented);
    if (!seen_valid[tag] || seen_cycle[tag] != presented || seen_addr0[tag] != corner_key[k])
      fail($sformatf("no pair at level-0 key %0d (%0h) in cycle %0d", k,
                     byte_address(corner_key[k]), presented));
    // Fetch-address unit: hit or sequential pair
    if (corner_live[k])
      expect_pair(corner_key[k], corner_e1[k], corner_t1[k], corner_e2[k]);
    else
      expect_miss(corner_key[k]);
  endtask

  // walk the chain of keys
  task automatic corner_walk(logic [3:0] tag);
    longint     from;
    logic [3:0] meta_tag;
    int         k;
    redirect(corner_key[0], tag);
    from = redirect_cycle + 2;
    for (int i = 0; i < L0_ENTRIES_BENCH + 5; i++) begin
      while (cycle < from + i + 1)
        @(posedge clk);
      if (i < L0_ENTRIES_BENCH)
        corner_expect(i, tag + 4'(i + 1), from + i);

      // Level-0 table: entry from the replacement pointer
      k = i - 5;
      meta_tag = tag + 4'(k + 1);
      if (k >= 0 && (!seen_meta[meta_tag].valid || !seen_meta[meta_tag].l0_hit ||
                     seen_meta[meta_tag].l0_entry != 7'(corner_entry[k])))
        fail($sformatf("level-0 key %0d: metadata entry %0d (hit %0d), expected entry %0d", k,
                       seen_meta[meta_tag].l0_entry, seen_meta[meta_tag].l0_hit, corner_entry[k]));
    end
    tick(10);
  endtask

  // redirect to each key in turn
  task automatic corner_sweep();
    longint first;
    first = cycle + 4;
    for (int k = 0; k < L0_ENTRIES_BENCH; k++)
      redirect_at(first + 2 * k, corner_key[k], 4'(k));
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      while (cycle < first + 2 * k + 3)
        @(posedge clk);
      corner_expect(k, 4'(k + 1), first + 2 * k + 2);
    end
    tick(10);
  endtask

  // block-1 invalidate of every entry
  task automatic corner_clear_block1();
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      send(branch(corner_t1[k], corner_e2[k], 0, 1'b0, 1'b1, 1'b1),
           hand_meta(1'b1, corner_entry[k], 1'b0, 1'b0, 1'b1));
      corner_live[k] = 1'b0;
    end
    wait_updates();
    tick(6);
  endtask

  // allocate, rewrite and invalidate every entry
  task automatic corner_level0();
    addr_t ones;
    addr_t zeros;
    addr_t start;
    ones = '1;
    zeros = '0;
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      corner_key[k] = at(CORNER_KEY_LINE + k, corner_below(4));
      corner_live[k] = 1'b0;
    end
    corner_exit = at(CORNER_KEY_LINE + 42'h800, 0);
    corner_pointer = 0;

    // Each rewrite probes two cycles after its allocation with no request
    // between, so it meets the entry that the last request wrote.
    $display("cycle %0d: level 0, %0d keys, each rewritten right after its allocation",
             cycle, L0_ENTRIES_BENCH);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      corner_write(k, at(CORNER_T1_LINE + k, corner_below(16)));
      corner_write(k, at(CORNER_T1_LINE + 42'h100 + k, corner_below(16)));
    end
    wait_updates();
    tick(6);
    corner_walk(4'd0);

    $display("cycle %0d: level 0, every entry rewritten in turn", cycle);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++)
      corner_write(k, k % 2 == 0 ? ones : zeros);
    wait_updates();
    tick(6);
    corner_walk(4'd5);

    // All-ones and all-zero t1 values work every bit of the block-1 check.
    $display("cycle %0d: level 0, block-1 invalidates of every entry", cycle);
    corner_clear_block1();
    corner_sweep();

    $display("cycle %0d: level 0, allocated again with the t1 patterns swapped", cycle);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++)
      corner_write(k, k % 2 == 0 ? zeros : ones);
    wait_updates();
    tick(6);
    corner_walk(4'd10);
    corner_clear_block1();
    corner_sweep();

    $display("cycle %0d: level 0, block-0 invalidates, every other one for another tag", cycle);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++)
      corner_write(k, at(CORNER_T1_LINE + 42'h200 + k, corner_below(16)));
    wait_updates();
    tick(6);
    corner_walk(4'd15);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      start = corner_key[k];
      if (k % 2 == 1)
        start[0] = !start[0];
      else
        corner_live[k] = 1'b0;
      send(branch(start, 15, 0, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, corner_entry[k], 1'b0, 1'b0, 1'b1));
    end
    wait_updates();
    tick(6);
    corner_sweep();

    // The keys above leave tag bits 15:11 and 3:2 at 0 in every entry, so each
    // entry now takes its key, t1 and t2 with every bit inverted.
    $display("cycle %0d: level 0, every key allocated again with its bits inverted", cycle);
    for (int k = 0; k < L0_ENTRIES_BENCH; k++) begin
      corner_key[k] = ~corner_key[k];
      corner_live[k] = 1'b0;
    end
    corner_exit = ~corner_exit;
    for (int k = 0; k < L0_ENTRIES_BENCH; k++)
      corner_write(k, ~corner_t1[k]);
    wait_updates();
    tick(6);
    corner_walk(4'd3);
    corner_clear_block1();
    corner_sweep();
  endtask

  // branch for level 2 alone
  task automatic corner_learn(addr_t start, int slot, logic [2:0] kind, addr_t target);
    branch_t b;
    b = branch(start, slot, target, 1'b1, 1'b0, 1'b0);
    b.branch_type = kind;
    send(b, l2_only());
    wait_updates();
    tick(12);
  endtask

  // level-2 merges under a loop
  task automatic corner_bank(int bank);
    addr_t       loop0;
    addr_t       loop1;
    addr_t       start;
    addr_t       a;
    addr_t       target [4];
    logic [2:0]  kind [4];
    int          slot [4];
    int          grants;
    int          t;
    longint      l1_before;
    longint      l2_before;
    longint      fetched;
    logic [31:0] lost_before;
    logic [31:0] lost_after;

    loop0 = at(bank_line(CORNER_L2_REGION, 8'h10, bank), 0);
    loop1 = at(bank_line(CORNER_L2_REGION, 8'h11, bank), 0);
    start = at(bank_line(CORNER_L2_REGION, 8'h20, bank), 0);
    for (int w = 0; w < 4; w++) begin
      slot[w] = 3 * w + 3;
      kind[w] = 3'(corner_below(8));
      target[w] = at(bank_line(CORNER_TARGET_REGION + w, corner_below(256), corner_below(4)),
                     corner_below(16));
    end

    // The loop's pairs hit in level 2, so every read lost to the engine shows
    // in their metadata.
    $display("cycle %0d: level-2 bank %0d, read in every cycle by a level-0 loop", cycle, bank);
    train_pair(loop0, 9, at(bank_line(CORNER_L2_REGION, 8'h40, bank), 2), 12, loop1, l2_only());
    train_pair(loop1, 9, at(bank_line(CORNER_L2_REGION, 8'h41, bank), 2), 12, loop0, l2_only());
    wait_updates();
    tick(12);
    redirect(loop0, 4'(corner_below(16)));
    tick(20);
    reg_read(REG_L2_UNCHECKED, lost_before);

    // fill, then the same entries again
    $display("cycle %0d: bank %0d, four ways filled, then each offered its own entry", cycle, bank);
    grants = 0;
    for (int w = 0; w < 4; w++) begin
      corner_learn(start, slot[w], kind[w], target[w]);
      grants += 2;
    end
    for (int w = 0; w < 4; w++) begin
      corner_learn(start, slot[w], kind[w], target[w]);
      grants += 1;
    end

    $display("cycle %0d: bank %0d, one type bit changed and restored in each way", cycle, bank);
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 3; i++) begin
        corner_learn(start, slot[w], kind[w] ^ 3'(1 << i), target[w]);
        corner_learn(start, slot[w], kind[w], target[w]);
        grants += 4;
      end

    // Another way then holds a branch with the very type and target offered.
    $display("cycle %0d: bank %0d, each way given another way's type and target", cycle, bank);
    for (int w = 0; w < 4; w++)
      for (int x = 0; x < 4; x++)
        if (x != w) begin
          corner_learn(start, slot[w], kind[x], target[x]);
          corner_learn(start, slot[w], kind[w], target[w]);
          grants += 4;
        end
    tick(10);

    // Level-2 write queues and arbitration: one lost read per engine grant
    reg_read(REG_L2_UNCHECKED, lost_after);
    if (lost_after - lost_before != 32'(grants))
      fail($sformatf("bank %0d: %0d level-2 reads lost to the engine, expected %0d", bank,
                     lost_after - lost_before, grants));

    // Level-2 pipeline: winner's end and target
    $display("cycle %0d: bank %0d, the row read back through level-2 overrides", cycle, bank);
    for (int w = 0; w <= 4; w++) begin
      a = at(bank_line(CORNER_L2_REGION, 8'h20, bank), w == 0 ? 0 : slot[w - 1] + 1);
      l1_before = count_l1_overrides;
      l2_before = count_l2_overrides;
      fetched = cycle;
      corner_fetch(a);
      if (w < 4) begin
        expect_overrides(l1_before, l2_before, 0, 1);
        expect_flush(a, slot[w], 1'b0);
        t = tag_of(target[w]);
        if (t < 0 || seen_cycle[t] < fetched)
          fail($sformatf("no pair at the target of way %0d after its override", w));
      end else begin
        expect_overrides(l1_before, l2_before, 0, 0);
        expect_miss(a);
      end
    end
  endtask

  task automatic corner_level2();
    for (int bank = 0; bank < 4; bank++)
      corner_bank(bank);
  endtask

  // self-predicting pair through every queue entry
  // The second pattern is the complement of the first, so every address bit
  // of an entry is seen both ways.
  task automatic corner_queue();
    addr_t  key;
    addr_t  t1;
    int     e1;
    int     e2;
    longint l1_before;
    longint l2_before;
    for (int pattern = 0; pattern < 2; pattern++) begin
      key = pattern == 0 ? CORNER_QUEUE_KEY : ~CORNER_QUEUE_KEY;
      t1 = pattern == 0 ? CORNER_QUEUE_T1 : ~CORNER_QUEUE_T1;
      e1 = int'(key[3:0]) + corner_below(16 - int'(key[3:0]));
      e2 = int'(t1[3:0]) + corner_below(16 - int'(t1[3:0]));
      $display("cycle %0d: prediction queue, a pair at %0h that predicts itself", cycle,
               byte_address(key));
      train_pair(key, e1, t1, e2, key, '0);
      wait_updates();
      tick(12);
      l1_before = count_l1_overrides;
      l2_before = count_l2_overrides;
      redirect(key, 4'(corner_below(16)));
      tick(40);

      // Level-1 pipeline: no override when both copies agree
      expect_overrides(l1_before, l2_before, 0, 0);
      expect_pair(key, e1, t1, e2);
    end
  endtask

  // core reset under level-2 and copy-A writes
  task automatic corner_reset();
    int     bank;
    int     row;
    longint line;
    addr_t  stream;
    bank = corner_below(4);
    row = 8'h30 + corner_below(64);
    line = bank_line(CORNER_RESET_REGION, row, bank);
    stream = at(bank_line(CORNER_RESET_REGION + 42'h100, 0, 0), 0);

    $display("cycle %0d: level-2 bank %0d row %0h, ways 0 and 1 filled", cycle, bank, row);
    send(branch(at(line, 0), 2, at(bank_line(CORNER_RESET_REGION + 42'h200, 0, 0), 0),
                1'b1, 1'b1, 1'b0), '0);
    send(branch(at(line, 0), 5, at(bank_line(CORNER_RESET_REGION + 42'h200, 1, 0), 0),
                1'b1, 1'b1, 1'b0), '0);
    wait_updates();
    tick(12);
    redirect(stream, 4'(corner_below(16)));

    $display("cycle %0d: core reset while ways 2 and 3 are rewritten and pairs lose copy A",
             cycle);
    for (int i = 0; i < 48; i++)
      send(branch(at(line, 0), i % 2 == 0 ? 8 : 11,
                  at(bank_line(CORNER_RESET_REGION + 42'h300, i, 0), 0), 1'b1, 1'b1, 1'b0), '0);
    tick(16 + corner_below(16));
    core_reset(MIN_CORE_RESET);
    fork
      first_redirect(stream, 4'(corner_below(16)));
      expect_l1_unchecked(32'd0);
    join
    wait_scrub();

    $display("cycle %0d: the same row written and read after the scrub", cycle);
    l1_lost_at.delete();
    record_l1_lost = 1'b1;
    for (int w = 0; w < 4; w++)
      send(branch(at(line, 0), 3 * w + 2, at(bank_line(CORNER_RESET_REGION + 42'h400, w, 0), 0),
                  1'b1, 1'b1, 1'b0), '0);
    wait_updates();
    tick(12);
    expect_l1_unchecked(32'(l1_lost_at.size()));
    record_l1_lost = 1'b0;
    if (l1_lost_at.size() == 0)
      fail("no pair lost its copy-A read after the core reset");
    for (int s = 0; s < 15; s += 3)
      corner_fetch(at(line, s));
  endtask

  // table corners and a reset under traffic
  task automatic test_corners();
    cycle_limit = 20000;
    corner_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'(corner_random32());
    start_up();
    first_redirect(at(42'hC_0000, 0), 4'd0);
    wait_scrub();
    tick(10);
    corner_level0();
    corner_level2();
    corner_queue();
    corner_reset();
    tick(20);
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());
    cycle_limit = 60000;
    for (int t = 0; t < 16; t++) begin
      seen_valid[t] = 1'b0;
      seen_meta[t] = '0;
    end
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":    test_workload();
      "fetch":       test_fetch();
      "level1":      test_level1();
      "level2":      test_level2();
      "overrides":   test_overrides();
      "registers":   test_registers();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      "corners":     test_corners();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    summary();
    print_figures();

    // end by stopping the clocks, so that BENCH PASS is the last line
    finished = 1'b1;
    $display("BENCH PASS");
    clocks_on = 1'b0;
  end

endmodule
