// Register block

module btb_regs
  import btb_pkg::*;
(
  // register port, on reg_clk
  input  logic              reg_clk,
  input  logic              reg_reset,
  input  logic              rp_req,
  output logic              rp_ack,
  input  logic              rp_write,
  input  logic [15:0]       rp_addr,
  input  logic [31:0]       rp_wdata,
  output logic [31:0]       rp_rdata,

  // core side, on clk
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              l1_enable,
  output logic              l2_enable,
  output logic              l0_enable,
  output logic              l0_alloc_off,
  input  logic              scrub_done,
  input  logic              fa_valid,
  input  logic [EVENTS-1:0] events
);

  // capture the port at the west edge
  logic        req_in;
  logic        write_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge reg_clk) begin
    if (reg_reset)
      req_in <= 1'b0;
    else
      req_in <= rp_req;
    write_in <= rp_write;
    addr_in <= rp_addr;
    wdata_in <= rp_wdata;
  end

  // run the register side
  logic        request_flag;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        ack_synced;
  logic        busy_synced;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;
  logic        command_start;
  logic        command_done;

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  sync_cell u_busy_sync (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_synced)
  );

  assign command_start = req_in && !request_flag && !rp_ack && !busy_synced;
  assign command_done = request_flag && ack_synced;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_flag <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      if (command_start)
        request_flag <= 1'b1;
      else if (command_done)
        request_flag <= 1'b0;
      if (command_done)
        rp_ack <= 1'b1;
      else if (!req_in)
        rp_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (command_start) begin
      command_write <= write_in;
      command_addr <= addr_in;
      command_wdata <= wdata_in;
    end
    if (command_done && !reg_reset)
      rp_rdata <= core_rdata;
  end

  // run the core side
  logic request_synced;
  logic access;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_flag),
    .q   (request_synced)
  );

  assign access = !reset && request_synced && !core_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ack <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      core_ack <= request_synced;
      core_busy <= request_synced || core_ack;
    end
  end

  localparam logic [EVENTS-1:0][15:0] COUNTER_ADDR = {
    REG_L1_UNCHECKED,
    REG_L2_UNCHECKED,
    REG_L2_DROPS,
    REG_UPDATES,
    REG_REDIRECTS,
    REG_L2_OVERRIDES,
    REG_L1_OVERRIDES,
    REG_L0_HITS,
    REG_PAIRS
  };

  // read the registers
  logic [3:0]                  control;
  logic [EVENTS-1:0][31:0]     counter;
  logic [31:0]                 read_value;

  assign l1_enable = control[0];
  assign l2_enable = control[1];
  assign l0_enable = control[2];
  assign l0_alloc_off = control[3];

  always_comb begin
    read_value = '0;
    case (command_addr)
      REG_ID:      read_value = ID_VALUE;
      REG_CONTROL: read_value = {28'd0, control};
      REG_STATUS:  read_value = {30'd0, fa_valid, scrub_done};
      default: begin
        for (int i = 0; i < EVENTS; i++)
          if (command_addr == COUNTER_ADDR[i])
            read_value = counter[i];
      end
    endcase
  end

  logic rdata_clock;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock)
    core_rdata <= read_value;

  always_ff @(posedge clk) begin
    if (reset)
      control <= 4'b0111;
    else if (access && command_write && command_addr == REG_CONTROL)
      control <= command_wdata[3:0];
  end

  // Increment through a prefix AND of log depth, one kept level at a time.
  // Synthesis turns a plain "+ 1", and an unkept prefix, into a ripple of
  // up to 19 stages, the longest register path at 833 ps.
  for (genvar i = 0; i < EVENTS; i++) begin : increment
    (* keep *) logic [5:0][31:0] ones_below;
    logic [31:0]                 next_count;

    assign ones_below[0] = counter[i];
    for (genvar level = 0; level < 5; level++) begin : level_step
      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : bit_step
        if (bit_index >= (1 << level))
          assign ones_below[level + 1][bit_index] = ones_below[level][bit_index] & ones_below[level][bit_index - (1 << level)];
        else
          assign ones_below[level + 1][bit_index] = ones_below[level][bit_index];
      end
    end
    assign next_count = counter[i] ^ {ones_below[5][30:0], 1'b1};
  end

  // count the events
  // The low four bits and the rest of each counter have a gate of their
  // own, and the rest only ticks on a carry out of the low bits. Reset opens
  // both gates, so that a synchronous clear is never blocked.
  logic [EVENTS-1:0][3:0]  counter_low;
  logic [EVENTS-1:0][27:0] counter_high;
  logic [EVENTS-1:0]       counter_write;
  logic [EVENTS-1:0]       low_enable;
  logic [EVENTS-1:0]       high_enable;

  for (genvar i = 0; i < EVENTS; i++) begin : count
    logic low_clock;
    logic high_clock;

    assign counter_write[i] = access && command_write && command_addr == COUNTER_ADDR[i];
    assign low_enable[i] = counter_write[i] || events[i];
    assign high_enable[i] = counter_write[i] || (events[i] && &counter[i][3:0]);

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable[i] || reset),
      .test_enable (scan_en),
      .gated_clock (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable[i] || reset),
      .test_enable (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (reset)
        counter_low[i] <= '0;
      else if (counter_write[i])
        counter_low[i] <= command_wdata[3:0];
      else
        counter_low[i] <= increment[i].next_count[3:0];
    end

    always_ff @(posedge high_clock) begin
      if (reset)
        counter_high[i] <= '0;
      else if (counter_write[i])
        counter_high[i] <= command_wdata[31:4];
      else
        counter_high[i] <= increment[i].next_count[31:4];
    end

    assign counter[i] = {counter_high[i], counter_low[i]};
  end

endmodule
