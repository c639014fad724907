// Four-state reset check

`timescale 1ns/1ps

module btb_xcheck_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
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

  logic         fe_blk0_valid;
  logic [47:0]  fe_blk0_addr;
  logic [3:0]   fe_blk0_end;
  logic         fe_blk1_valid;
  logic [47:0]  fe_blk1_addr;
  logic [3:0]   fe_blk1_end;
  logic [3:0]   fe_pair_tag;
  logic         fe_flush_valid;
  logic [3:0]   fe_flush_tag;
  logic         fe_meta_valid;
  logic [3:0]   fe_meta_tag;
  logic         fe_meta_l0_hit;
  logic [6:0]   fe_meta_l0_entry;
  logic [1:0]   fe_meta_l1_hit;
  logic [1:0]   fe_meta_l1_way;
  logic         fe_meta_l2_hit;
  logic [1:0]   fe_meta_l2_way;
  logic         up_ready;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [7:0]   scan_out;

  int           checked = 0;
  int           failures = 0;

  btb dut (.*);

  // clocks, reg_clk offset from clk
  always #0.4165 clk = ~clk;

  initial begin
    #0.123;
    forever #5 reg_clk = ~reg_clk;
  end

  // check control outputs for unknown values
  task automatic check_known(input string phase);
    logic [6:0] control;
    control = {fe_blk0_valid, fe_blk1_valid, fe_flush_valid, fe_meta_valid, up_ready, rp_ack, |scan_out};
    checked++;
    if ($isunknown(control)) begin
      failures++;
      if (failures <= 10)
        $display("xcheck: unknown control output in %s at %0t: blk0 %b blk1 %b flush %b meta %b ready %b ack %b",
                 phase, $time, fe_blk0_valid, fe_blk1_valid, fe_flush_valid, fe_meta_valid, up_ready, rp_ack);
    end
  endtask

  // Hold the functional enable of every clock gate in front of registers
  // with a reset low through reset, so that only reset can open the gates.
  initial begin
    force dut.u_regs.low_enable = '0;
    force dut.u_regs.high_enable = '0;
    force dut.u_l0.request_enable = 1'b0;
    force dut.u_l0.valid_enable = 1'b0;
    force dut.u_l2.bank[0].control_enable = 1'b0;
    force dut.u_l2.bank[1].control_enable = 1'b0;
    force dut.u_l2.bank[2].control_enable = 1'b0;
    force dut.u_l2.bank[3].control_enable = 1'b0;
    force dut.u_upd.row_enable = 1'b0;
    wait (rst_n === 1'b1);
    wait (dut.reset === 1'b0);
    release dut.u_regs.low_enable;
    release dut.u_regs.high_enable;
    release dut.u_l0.request_enable;
    release dut.u_l0.valid_enable;
    release dut.u_l2.bank[0].control_enable;
    release dut.u_l2.bank[1].control_enable;
    release dut.u_l2.bank[2].control_enable;
    release dut.u_l2.bank[3].control_enable;
    release dut.u_upd.row_enable;
  end

  // check the gated registers at their reset values
  int reset_misses = 0;

  task automatic check_reset(input string name, input logic [1023:0] value);
    if (value !== '0) begin
      reset_misses++;
      $display("xcheck: %s kept an old value through reset: %h", name, value);
    end
  endtask

  task automatic check_gated_resets();
    check_reset("u_regs.counter", 1024'(dut.u_regs.counter));
    check_reset("u_l0.entry_valid", 1024'(dut.u_l0.entry_valid));
    check_reset("u_l0.replace_pointer", 1024'(dut.u_l0.replace_pointer));
    check_reset("u_l2.bank[0] queue and engine", 1024'({dut.u_l2.bank[0].head, dut.u_l2.bank[0].tail, dut.u_l2.bank[0].count,
                dut.u_l2.bank[0].state, dut.u_l2.bank[0].replace_way, dut.u_l2.bank[0].refused}));
    check_reset("u_l2.bank[1] queue and engine", 1024'({dut.u_l2.bank[1].head, dut.u_l2.bank[1].tail, dut.u_l2.bank[1].count,
                dut.u_l2.bank[1].state, dut.u_l2.bank[1].replace_way, dut.u_l2.bank[1].refused}));
    check_reset("u_l2.bank[2] queue and engine", 1024'({dut.u_l2.bank[2].head, dut.u_l2.bank[2].tail, dut.u_l2.bank[2].count,
                dut.u_l2.bank[2].state, dut.u_l2.bank[2].replace_way, dut.u_l2.bank[2].refused}));
    check_reset("u_l2.bank[3] queue and engine", 1024'({dut.u_l2.bank[3].head, dut.u_l2.bank[3].tail, dut.u_l2.bank[3].count,
                dut.u_l2.bank[3].state, dut.u_l2.bank[3].replace_way, dut.u_l2.bank[3].refused}));
    check_reset("u_upd.copy_a_row", 1024'(dut.u_upd.copy_a_row));
  endtask

  // watchdog
  initial begin
    #20000;
    $error("xcheck: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("xcheck: resets held at their minimum length");
    repeat (63) @(posedge clk);
    @(negedge clk);
    $display("xcheck: checking gated registers with their functional enables held low");
    check_gated_resets();
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (1) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;

    // wait out both exit lags
    repeat (6) @(posedge clk);
    repeat (2) @(negedge reg_clk);
    $display("xcheck: checking control outputs after reset");

    // idle until the first redirect
    repeat (20) begin
      @(negedge clk);
      check_known("idle");
    end

    // redirect, then sequential pairs through the scrub
    @(negedge clk);
    fe_redirect_valid = 1'b1;
    fe_redirect_addr = 48'h0000_1234_5640;
    fe_redirect_tag = 4'd3;
    @(negedge clk);
    fe_redirect_valid = 1'b0;

    // register read of ID
    @(negedge reg_clk);
    rp_addr = 16'h0000;
    rp_req = 1'b1;
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          check_known("traffic");
        end
      end
      begin
        wait (rp_ack === 1'b1);
        @(negedge reg_clk);
        rp_req = 1'b0;
      end
    join

    // one update once the scrub has ended
    @(negedge clk);
    up_data = '0;
    up_data[99] = 1'b1;
    up_valid = 1'b1;
    @(negedge clk);
    up_valid = 1'b0;
    repeat (50) begin
      @(negedge clk);
      check_known("update");
    end

    $display("xcheck: %0d samples, %0d with an unknown control output", checked, failures);
    $display("xcheck: %0d gated register groups kept an old value through reset", reset_misses);
    if (failures != 0) begin
      $error("control outputs unknown after reset");
      $display("BENCH FAIL");
    end else if (reset_misses != 0) begin
      $error("gated registers kept an old value through reset");
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
