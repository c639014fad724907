// Level-2 table

module btb_l2
  import btb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // scrub
  input  logic                scrub_running,
  input  logic [7:0]          scrub_row,

  // F0 read request
  input  logic [ADDR_W-1:0]   fa,
  input  logic                fa_valid,
  output logic                fa_granted,

  // F1 pair
  input  logic                pair_valid,
  input  logic [ADDR_W-1:0]   pair_start,

  // F2 lookup, result in F3
  input  logic                f2_valid,
  output logic                f3_hit,
  output logic [1:0]          f3_way,
  output logic [SLOT_W-1:0]   f3_e1,
  output logic [ADDR_W-1:0]   f3_t1,

  // requests from the update unit
  input  logic                push_valid,
  input  logic [1:0]          push_bank,
  input  logic                push_invalidate,
  input  logic [7:0]          push_row,
  input  logic [PTAG_W-1:0]   push_tag,
  input  logic [SLOT_W-1:0]   push_slot,
  input  logic [2:0]          push_type,
  input  logic [ADDR_W-1:0]   push_target,

  // events
  output logic                drop_event,
  output logic                lost_event
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic              invalidate;
    logic [7:0]        row;
    logic [PTAG_W-1:0] tag;
    logic [SLOT_W-1:0] slot;
    logic [2:0]        branch_type;
    logic [ADDR_W-1:0] target;
  } request_t;

  typedef enum logic [1:0] {
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_MERGE,
    ENGINE_WRITE
  } engine_t;

  // bank ports
  logic [BANKS-1:0][7:0]   bank_row;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][3:0]   bank_write;
  logic [BANKS-1:0][63:0]  bank_wdata;
  logic [BANKS-1:0][3:0][63:0] bank_rdata;

  logic [BANKS-1:0]        fa_grant;
  logic [BANKS-1:0]        fa_lost;
  logic [BANKS-1:0]        drop;

  request_t push_request;

  assign push_request = '{
    invalidate:  push_invalidate,
    row:         push_row,
    tag:         push_tag,
    slot:        push_slot,
    branch_type: push_type,
    target:      push_target
  };

  for (genvar b = 0; b < BANKS; b++) begin : bank
    // queue the requests
    request_t [L2Q_DEPTH-1:0] queue;
    logic [1:0]               head;
    logic [1:0]               tail;
    logic [2:0]               count;
    logic                     push_here;
    logic                     accept;
    logic                     pop;
    request_t                 request;
    engine_t                  state;

    assign push_here = push_valid && push_bank == 2'(b);
    assign accept = push_here && count != 3'(L2Q_DEPTH);
    assign drop[b] = push_here && count == 3'(L2Q_DEPTH);
    assign request = queue[head];

    // Select on pop last: it comes from the merge of the macros' read data.
    logic [2:0] count_accepted;

    assign count_accepted = count + 3'(accept);

    // The queue and the engine only move while a request is pushed, queued
    // or in flight. They have a reset, so reset opens their gate too.
    logic control_enable;
    logic control_clock;

    assign control_enable = push_here || count != 3'd0 || state != ENGINE_READ;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_enable || reset),
      .test_enable (scan_en),
      .gated_clock (control_clock)
    );

    always_ff @(posedge control_clock) begin
      if (reset) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        head <= pop ? head + 2'd1 : head;
        tail <= tail + 2'(accept);
        count <= pop ? count_accepted - 3'd1 : count_accepted;
      end
    end

    for (genvar i = 0; i < L2Q_DEPTH; i++) begin : entry
      logic entry_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept && tail == 2'(i)),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      request_t stored;

      always_ff @(posedge entry_clock)
        stored <= push_request;

      assign queue[i] = stored;
    end

    // arbitrate for the bank
    logic [1:0] refused;
    logic       engine_ask;
    logic       fa_ask;
    logic       engine_grant;

    assign engine_ask = (state == ENGINE_READ && count != 0) || state == ENGINE_WRITE;
    assign fa_ask = fa_valid && fa[5:4] == 2'(b);
    assign engine_grant = !scrub_running && engine_ask && (!fa_ask || refused == 2'd2);
    assign fa_grant[b] = !scrub_running && fa_ask && !engine_grant;
    assign fa_lost[b] = fa_ask && engine_grant;

    always_ff @(posedge control_clock) begin
      if (reset || engine_grant)
        refused <= '0;
      else if (engine_ask && fa_grant[b])
        refused <= refused + 1'b1;
    end

    // merge the request into the row
    logic [3:0][ENTRY_W-1:0] words;
    logic [ENTRY_W-1:0]      new_word;
    logic [3:0]              match;
    logic [3:0]              lowest_match;
    logic [3:0]              same_way;
    logic [3:0]              empty;
    logic [1:0]              match_way;
    logic [1:0]              empty_way;
    logic [1:0]              replace_way;
    logic [1:0]              way;
    logic                    same;
    logic                    writes;
    logic                    replaces;
    logic [1:0]              write_way;

    assign words = bank_rdata[b];
    assign new_word = request.invalidate ? '0 : {1'b1, request.branch_type, request.slot, request.tag, request.target};

    always_comb begin
      for (int w = 0; w < 4; w++) begin
        match[w] = words[w][ENTRY_VALID] && words[w][ENTRY_TAG_HI:ENTRY_TAG_LO] == request.tag
                   && words[w][ENTRY_SLOT_HI:ENTRY_SLOT_LO] == request.slot;
        same_way[w] = words[w][ENTRY_TYPE_HI:ENTRY_TYPE_LO] == request.branch_type
                      && words[w][ENTRY_TARGET_HI:ENTRY_TARGET_LO] == request.target;
        empty[w] = !words[w][ENTRY_VALID];
      end
      match_way = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
      empty_way = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
    end

    // Compare type and target in every way beside the tag, and pick the
    // first match's result, so that no compare waits for the way's mux.
    assign lowest_match = match & ~{match[2:0] | {match[1:0], 1'b0} | {match[0], 2'b0}, 1'b0};
    assign same = |(lowest_match & same_way);
    assign replaces = !request.invalidate && !(|match) && !(|empty);
    assign way = |match ? match_way : (|empty ? empty_way : replace_way);
    assign writes = request.invalidate ? |match : !(|match && same);

    // step the engine
    always_ff @(posedge control_clock) begin
      if (reset) begin
        state <= ENGINE_READ;
        replace_way <= '0;
      end else begin
        case (state)
          ENGINE_READ:
            if (engine_grant)
              state <= ENGINE_WAIT;
          ENGINE_WAIT:
            state <= ENGINE_MERGE;
          ENGINE_MERGE: begin
            state <= writes ? ENGINE_WRITE : ENGINE_READ;
            if (replaces)
              replace_way <= replace_way + 1'b1;
          end
          default:
            if (engine_grant)
              state <= ENGINE_READ;
        endcase
      end
    end

    assign pop = (state == ENGINE_MERGE && !writes) || (state == ENGINE_WRITE && engine_grant);

    // Each way is a macro of its own, so a write takes the new word alone
    // and enables only its way's macro. The register also carries the
    // scrub's zero, so the macros' data input needs no mux.
    logic merge_clock;

    clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (scrub_running || state == ENGINE_MERGE),
      .test_enable (scan_en),
      .gated_clock (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
      bank_wdata[b] <= scrub_running ? '0 : new_word;
      write_way <= way;
    end

    // register the bank access
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_read[b] <= 1'b0;
        bank_write[b] <= '0;
      end else begin
        bank_read[b] <= fa_grant[b] || (engine_grant && state == ENGINE_READ);
        for (int w = 0; w < 4; w++)
          bank_write[b][w] <= scrub_running || (engine_grant && state == ENGINE_WRITE && write_way == 2'(w));
      end
    end

    // Hold the row still unless the bank is accessed in the next cycle.
    logic row_clock;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (scrub_running || engine_grant || fa_grant[b]),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (scrub_running)
        bank_row[b] <= scrub_row;
      else if (engine_grant)
        bank_row[b] <= request.row;
      else
        bank_row[b] <= fa[13:6];
    end
  end

  // instantiate the macros, one per way and bank
  sram_256x64 u_bank0_way0 (
    .clk     (clk),
    .ce_in   (bank_read[0] || bank_write[0][0]),
    .we_in   (bank_write[0][0]),
    .addr_in (bank_row[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0][0])
  );

  sram_256x64 u_bank0_way1 (
    .clk     (clk),
    .ce_in   (bank_read[0] || bank_write[0][1]),
    .we_in   (bank_write[0][1]),
    .addr_in (bank_row[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0][1])
  );

  sram_256x64 u_bank0_way2 (
    .clk     (clk),
    .ce_in   (bank_read[0] || bank_write[0][2]),
    .we_in   (bank_write[0][2]),
    .addr_in (bank_row[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0][2])
  );

  sram_256x64 u_bank0_way3 (
    .clk     (clk),
    .ce_in   (bank_read[0] || bank_write[0][3]),
    .we_in   (bank_write[0][3]),
    .addr_in (bank_row[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0][3])
  );

  sram_256x64 u_bank1_way0 (
    .clk     (clk),
    .ce_in   (bank_read[1] || bank_write[1][0]),
    .we_in   (bank_write[1][0]),
    .addr_in (bank_row[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1][0])
  );

  sram_256x64 u_bank1_way1 (
    .clk     (clk),
    .ce_in   (bank_read[1] || bank_write[1][1]),
    .we_in   (bank_write[1][1]),
    .addr_in (bank_row[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1][1])
  );

  sram_256x64 u_bank1_way2 (
    .clk     (clk),
    .ce_in   (bank_read[1] || bank_write[1][2]),
    .we_in   (bank_write[1][2]),
    .addr_in (bank_row[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1][2])
  );

  sram_256x64 u_bank1_way3 (
    .clk     (clk),
    .ce_in   (bank_read[1] || bank_write[1][3]),
    .we_in   (bank_write[1][3]),
    .addr_in (bank_row[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1][3])
  );

  sram_256x64 u_bank2_way0 (
    .clk     (clk),
    .ce_in   (bank_read[2] || bank_write[2][0]),
    .we_in   (bank_write[2][0]),
    .addr_in (bank_row[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2][0])
  );

  sram_256x64 u_bank2_way1 (
    .clk     (clk),
    .ce_in   (bank_read[2] || bank_write[2][1]),
    .we_in   (bank_write[2][1]),
    .addr_in (bank_row[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2][1])
  );

  sram_256x64 u_bank2_way2 (
    .clk     (clk),
    .ce_in   (bank_read[2] || bank_write[2][2]),
    .we_in   (bank_write[2][2]),
    .addr_in (bank_row[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2][2])
  );

  sram_256x64 u_bank2_way3 (
    .clk     (clk),
    .ce_in   (bank_read[2] || bank_write[2][3]),
    .we_in   (bank_write[2][3]),
    .addr_in (bank_row[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2][3])
  );

  sram_256x64 u_bank3_way0 (
    .clk     (clk),
    .ce_in   (bank_read[3] || bank_write[3][0]),
    .we_in   (bank_write[3][0]),
    .addr_in (bank_row[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3][0])
  );

  sram_256x64 u_bank3_way1 (
    .clk     (clk),
    .ce_in   (bank_read[3] || bank_write[3][1]),
    .we_in   (bank_write[3][1]),
    .addr_in (bank_row[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3][1])
  );

  sram_256x64 u_bank3_way2 (
    .clk     (clk),
    .ce_in   (bank_read[3] || bank_write[3][2]),
    .we_in   (bank_write[3][2]),
    .addr_in (bank_row[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3][2])
  );

  sram_256x64 u_bank3_way3 (
    .clk     (clk),
    .ce_in   (bank_read[3] || bank_write[3][3]),
    .we_in   (bank_write[3][3]),
    .addr_in (bank_row[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3][3])
  );

  assign fa_granted = |fa_grant;

  // register the lookup key in F1
  logic [PTAG_W-1:0] key_tag;
  logic [SLOT_W-1:0] key_slot;
  logic [1:0]        key_bank;
  logic              key_clock;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clock (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_tag <= l2_tag(pair_start);
    key_slot <= pair_start[SLOT_W-1:0];
    key_bank <= pair_start[5:4];
  end

  // look up four ways in F2
  logic [3:0][ENTRY_W-1:0] ways;
  logic [3:0]              hits;
  logic                    pick1;
  logic                    pick3;
  logic [ENTRY_W-1:0]      lower;
  logic [ENTRY_W-1:0]      upper;
  logic                    pick_upper;
  logic [ENTRY_W-1:0]      winner;

  assign ways = bank_rdata[key_bank];

  always_comb begin
    for (int w = 0; w < 4; w++)
      hits[w] = ways[w][ENTRY_VALID] && ways[w][ENTRY_TAG_HI:ENTRY_TAG_LO] == key_tag
                && ways[w][ENTRY_SLOT_HI:ENTRY_SLOT_LO] >= key_slot;
  end

  // lowest slot wins, and the lower way on a tie
  assign pick1 = hits[1] && (!hits[0] || ways[1][ENTRY_SLOT_HI:ENTRY_SLOT_LO] < ways[0][ENTRY_SLOT_HI:ENTRY_SLOT_LO]);
  assign pick3 = hits[3] && (!hits[2] || ways[3][ENTRY_SLOT_HI:ENTRY_SLOT_LO] < ways[2][ENTRY_SLOT_HI:ENTRY_SLOT_LO]);
  assign lower = pick1 ? ways[1] : ways[0];
  assign upper = pick3 ? ways[3] : ways[2];
  assign pick_upper = (hits[2] || hits[3])
                      && (!(hits[0] || hits[1]) || upper[ENTRY_SLOT_HI:ENTRY_SLOT_LO] < lower[ENTRY_SLOT_HI:ENTRY_SLOT_LO]);
  assign winner = pick_upper ? upper : lower;

  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    f3_hit <= |hits;
    f3_way <= {pick_upper, pick_upper ? pick3 : pick1};
    f3_e1 <= winner[ENTRY_SLOT_HI:ENTRY_SLOT_LO];
    f3_t1 <= winner[ENTRY_TARGET_HI:ENTRY_TARGET_LO];
  end

  // register the events
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      drop_event <= |drop;
      lost_event <= |fa_lost;
    end
  end

endmodule
