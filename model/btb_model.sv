// Lubango-BTB reference model

`timescale 1ns/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module btb_model
  import btb_pkg::*;
#(
  parameter int L0_ENTRIES = 96
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // fetch interface
  input  logic         fe_redirect_valid,
  input  logic [47:0]  fe_redirect_addr,
  input  logic [3:0]   fe_redirect_tag,
  output logic         fe_blk0_valid,
  output logic [47:0]  fe_blk0_addr,
  output logic [3:0]   fe_blk0_end,
  output logic         fe_blk1_valid,
  output logic [47:0]  fe_blk1_addr,
  output logic [3:0]   fe_blk1_end,
  output logic [3:0]   fe_pair_tag,
  output logic         fe_flush_valid,
  output logic [3:0]   fe_flush_tag,
  output logic         fe_meta_valid,
  output logic [3:0]   fe_meta_tag,
  output logic         fe_meta_l0_hit,
  output logic [6:0]   fe_meta_l0_entry,
  output logic [1:0]   fe_meta_l1_hit,
  output logic [1:0]   fe_meta_l1_way,
  output logic         fe_meta_l2_hit,
  output logic [1:0]   fe_meta_l2_way,

  // update interface
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [127:0] up_data,

  // register port
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  typedef logic [ADDR_W-1:0] addr_t;

  // one pair in the checks, F1 to F6
  typedef struct packed {
    logic       valid;
    logic [3:0] tag;
    addr_t      start;
    logic [3:0] e1;
    addr_t      t1;
    logic [3:0] e2;
    addr_t      t2;
    logic       l0_hit;
    logic [6:0] l0_entry;
    logic       l1_checked;
    logic       l2_checked;
    logic       hit0;
    logic       way0;
    logic [3:0] e1_l1;
    addr_t      t1_l1;
    logic       hit1;
    logic       way1;
    logic [3:0] e2_l1;
    addr_t      t2_l1;
    logic       l2_hit;
    logic [1:0] l2_way;
    logic [3:0] e1_l2;
    addr_t      t1_l2;
    logic       l1_override;
    logic       l2_override;
  } pair_t;

  // result of a first-taken-branch lookup
  typedef struct packed {
    logic       hit;
    logic [1:0] way;
    logic [3:0] slot;
    addr_t      target;
  } lookup_t;

  // level-2 write request
  typedef struct packed {
    logic         invalidate;
    logic [7:0]   row;
    logic [63:0]  entry;
  } l2_request_t;

  // level-1 write, one way of one row
  typedef struct packed {
    logic         valid;
    logic [7:0]   row;
    logic         way;
    logic [63:0]  data;
  } l1_write_t;

  // level-0 request in the probe stage
  typedef struct packed {
    logic         valid;
    logic         invalidate;
    logic [15:0]  tag;
    logic [3:0]   e1;
    addr_t        t1;
    logic [3:0]   e2;
    addr_t        t2;
    logic [6:0]   entry;
    logic         block;
    addr_t        start;
  } l0_request_t;

  // level-0 write in the write stage
  typedef struct packed {
    logic         valid;
    logic [6:0]   entry;
    logic         set;
    logic [15:0]  tag;
    logic [3:0]   e1;
    addr_t        t1;
    logic [3:0]   e2;
    addr_t        t2;
  } l0_write_t;

  localparam int ENG_READ = 0;
  localparam int ENG_WAIT = 1;
  localparam int ENG_MERGE = 2;
  localparam int ENG_WRITE = 3;

  localparam int OP_NONE = 0;
  localparam int OP_FA = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE = 3;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT = 1;
  localparam int REG_DONE = 2;

  // core reset synchronizer
  logic core_sync1, core_sync2, core_run;

  // fetch-address unit and pair register
  addr_t      fa;
  logic       fa_valid;
  logic [3:0] next_tag;
  logic       pair_valid;
  logic       pair_blk1;
  logic       pair_flush;
  addr_t      pair_addr0;
  logic [3:0] pair_end0;
  addr_t      pair_addr1;
  logic [3:0] pair_end1;
  logic [3:0] pair_tag;
  logic       pair_l1_lost;

  // check pipeline, index is the F stage
  pair_t pipe [1:6];

  // metadata outputs
  logic       meta_valid;
  logic [3:0] meta_tag;
  logic       meta_l0_hit;
  logic [6:0] meta_l0_entry;
  logic [1:0] meta_l1_hit;
  logic [1:0] meta_l1_way;
  logic       meta_l2_hit;
  logic [1:0] meta_l2_way;

  // level-0 table
  logic        l0_valid [L0_ENTRIES];
  logic [15:0] l0_tag_q [L0_ENTRIES];
  logic [3:0]  l0_e1 [L0_ENTRIES];
  addr_t       l0_t1 [L0_ENTRIES];
  logic [3:0]  l0_e2 [L0_ENTRIES];
  addr_t       l0_t2 [L0_ENTRIES];
  int          l0_pointer;
  l0_request_t l0_probe;
  l0_write_t   l0_write;

  // level-1 copies and write pipe
  logic [63:0] l1_copy_a [256][2];
  logic [63:0] l1_copy_b [256][2];
  l1_write_t   l1_write_a;
  l1_write_t   l1_write_b1;
  l1_write_t   l1_write_b2;
  logic        alloc_toggle;

  // level-2 banks, macro 0 holds ways 0-1 and macro 1 ways 2-3
  logic [127:0] l2_mem [4][2][256];
  int           bank_op [4];
  logic [7:0]   bank_op_row [4];
  logic         bank_op_macro [4];
  logic [127:0] bank_op_data [4];

  // level-2 queues and engines
  l2_request_t  l2_queue [4][L2Q_DEPTH];
  int           l2_count [4];
  int           eng_state [4];
  int           eng_refusals [4];
  logic [255:0] eng_words [4];
  logic         eng_macro [4];
  logic [127:0] eng_merged [4];
  logic [1:0]   repl_counter [4];

  // update unit
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         kept_valid;
  addr_t        kept_start;
  logic [3:0]   kept_slot;
  addr_t        kept_target;
  int           scrub_count;
  logic         up_ready_q;

  // registers
  logic [3:0]  control;
  logic [31:0] counters [9];
  logic        event_q [9];

  // register block, core side
  logic        req_sync1, req_sync2;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;

  // register block, register-port side
  logic        port_sync1, port_sync2, port_run;
  logic        in_req, in_write;
  logic [15:0] in_addr;
  logic [31:0] in_wdata;
  int          port_state;
  logic        req_flag;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        ack_sync1, ack_sync2;
  logic        busy_sync1, busy_sync2;
  logic        ack_q;
  logic [31:0] rdata_q;

  // outputs
  assign fe_blk0_valid = pair_valid;
  assign fe_blk0_addr = {pair_addr0, 2'b00};
  assign fe_blk0_end = pair_end0;
  assign fe_blk1_valid = pair_valid & pair_blk1;
  assign fe_blk1_addr = {pair_addr1, 2'b00};
  assign fe_blk1_end = pair_end1;
  assign fe_pair_tag = pair_tag;
  assign fe_flush_valid = pair_valid & pair_flush;
  // The flush tag is the pair register's tag, so it equals fe_pair_tag at all times.
  assign fe_flush_tag = pair_tag;
  assign fe_meta_valid = meta_valid;
  assign fe_meta_tag = meta_tag;
  assign fe_meta_l0_hit = meta_l0_hit;
  assign fe_meta_l0_entry = meta_l0_entry;
  assign fe_meta_l1_hit = meta_l1_hit;
  assign fe_meta_l1_way = meta_l1_way;
  assign fe_meta_l2_hit = meta_l2_hit;
  assign fe_meta_l2_way = meta_l2_way;
  assign up_ready = up_ready_q;
  assign rp_ack = ack_q;
  assign rp_rdata = rdata_q;
  assign scan_out = 8'h00;

  function automatic addr_t seq1(addr_t a);
    return {a[45:4] + 42'd1, 4'd0};
  endfunction

  function automatic addr_t seq2(addr_t a);
    return {a[45:4] + 42'd2, 4'd0};
  endfunction

  // first taken branch among the first `ways` words
  function automatic lookup_t first_taken(logic [255:0] words, int ways,
                                          logic [9:0] tag, logic [3:0] from);
    lookup_t result;
    logic [63:0] word;
    result = '0;
    for (int w = 0; w < ways; w++) begin
      word = words[w*64 +: 64];
      if (word[ENTRY_VALID] && word[ENTRY_TAG_HI:ENTRY_TAG_LO] == tag &&
          word[ENTRY_SLOT_HI:ENTRY_SLOT_LO] >= from &&
          (!result.hit || word[ENTRY_SLOT_HI:ENTRY_SLOT_LO] < result.slot)) begin
        result.hit = 1'b1;
        result.way = 2'(w);
        result.slot = word[ENTRY_SLOT_HI:ENTRY_SLOT_LO];
        result.target = word[ENTRY_TARGET_HI:ENTRY_TARGET_LO];
      end
    end
    return result;
  endfunction

  function automatic int counter_index(logic [15:0] address);
    case (address)
      REG_PAIRS:        return 0;
      REG_L0_HITS:      return 1;
      REG_L1_OVERRIDES: return 2;
      REG_L2_OVERRIDES: return 3;
      REG_REDIRECTS:    return 4;
      REG_UPDATES:      return 5;
      REG_L2_DROPS:     return 6;
      REG_L2_UNCHECKED: return 7;
      REG_L1_UNCHECKED: return 8;
      default:          return -1;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    int index;
    index = counter_index(address);
    if (index >= 0)
      return counters[index];
    case (address)
      REG_ID:      return ID_VALUE;
      REG_CONTROL: return {28'd0, control};
      REG_STATUS:  return {30'd0, fa_valid, scrub_count >= SCRUB_ROWS};
      default:     return 32'd0;
    endcase
  endfunction

  // reset of the core's control state
  task automatic core_reset();
    fa_valid = 1'b0;
    pair_valid = 1'b0;
    pair_l1_lost = 1'b0;
    for (int s = 1; s <= 6; s++)
      pipe[s].valid = 1'b0;
    meta_valid = 1'b0;
    for (int k = 0; k < L0_ENTRIES; k++)
      l0_valid[k] = 1'b0;
    l0_pointer = 0;
    l0_probe.valid = 1'b0;
    l0_write.valid = 1'b0;
    l1_write_a.valid = 1'b0;
    l1_write_b1.valid = 1'b0;
    l1_write_b2.valid = 1'b0;
    alloc_toggle = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_op[b] = OP_NONE;
      l2_count[b] = 0;
      eng_state[b] = ENG_READ;
      eng_refusals[b] = 0;
      repl_counter[b] = 2'd0;
    end
    capture_valid = 1'b0;
    kept_valid = 1'b0;
    scrub_count = 0;
    up_ready_q = 1'b0;
    control = 4'b0111;
    for (int i = 0; i < 9; i++) begin
      counters[i] = 32'd0;
      event_q[i] = 1'b0;
    end
    core_ack = 1'b0;
    core_busy = 1'b0;
  endtask

  // one core cycle out of reset
  task automatic core_cycle();
    logic        scrub_on;
    logic        access;
    logic [31:0] access_value;
    logic        increment [9];
    logic        redirect;
    logic        take_l2, take_l1, take_new;
    logic        fa_ask [4];
    logic        eng_ask [4];
    logic        eng_grant [4];
    logic        fa_grant;
    logic [1:0]  fa_bank;
    logic        l0_hit;
    int          l0_entry;
    addr_t       n_fa;
    logic        n_fa_valid;
    logic [3:0]  n_next_tag;
    pair_t       new_pair;
    pair_t       n_pipe [1:6];
    lookup_t     look;
    logic [255:0] words;
    logic        emit_meta;
    pair_t       retired;
    logic        decode;
    logic [127:0] word;
    logic        taken, mispredicted, block, hit_l0, hit_l1, way_l1, hit_l2;
    addr_t       start, target;
    logic [3:0]  slot;
    logic [2:0]  branch_type;
    logic        alloc, inval, learn2;
    l1_write_t   n_l1_write;
    logic        push;
    logic [1:0]  push_bank;
    l2_request_t push_request;
    logic        pop [4];
    l0_request_t n_probe;
    l0_write_t   n_write;
    logic        found;
    int          found_entry;
    logic        view_valid;
    logic [15:0] view_tag;
    logic [3:0]  view_e1, view_e2;
    addr_t       view_t1, view_t2;
    logic [63:0] entry_word;
    int          merge_way;
    logic        merge_write;
    logic [63:0] way_word;

    scrub_on = scrub_count < SCRUB_ROWS;
    for (int i = 0; i < 9; i++)
      increment[i] = 1'b0;

    // count a new pair in F1 that lost its copy-A read
    // The flag travels with the pair register, so L1_UNCHECKED moves at the end of
    // F2, one cycle after PAIRS.
    increment[8] = pair_valid && !pair_flush && pair_l1_lost;

    // perform a register access
    access = req_sync2 && !core_ack;
    access_value = register_value(cmd_addr);

    // execute the bank accesses granted last cycle
    for (int b = 0; b < 4; b++) begin
      if (bank_op[b] == OP_READ)
        eng_words[b] = {l2_mem[b][1][bank_op_row[b]], l2_mem[b][0][bank_op_row[b]]};
    end

    // level-2 lookup of the pair in F1
    if (pipe[1].valid && pipe[1].l2_checked) begin
      words = {l2_mem[pipe[1].start[5:4]][1][pipe[1].start[13:6]],
               l2_mem[pipe[1].start[5:4]][0][pipe[1].start[13:6]]};
      look = first_taken(words, 4, l2_tag(pipe[1].start), pipe[1].start[3:0]);
      pipe[1].l2_hit = look.hit;
      pipe[1].l2_way = look.way;
      pipe[1].e1_l2 = look.slot;
      pipe[1].t1_l2 = look.target;
    end

    // copy-B lookup of block 1 for the pair in F2
    if (pipe[2].valid && pipe[2].l1_checked) begin
      words = {128'd0, l1_copy_b[pipe[2].t1_l1[11:4]][1], l1_copy_b[pipe[2].t1_l1[11:4]][0]};
      look = first_taken(words, 2, l1_tag(pipe[2].t1_l1), pipe[2].t1_l1[3:0]);
      pipe[2].hit1 = look.hit;
      pipe[2].way1 = look.way[0];
      if (look.hit) begin
        pipe[2].e2_l1 = look.slot;
        pipe[2].t2_l1 = look.target;
      end else if (pipe[2].t1_l1 == pipe[2].t1) begin
        pipe[2].e2_l1 = pipe[2].e2;
        pipe[2].t2_l1 = pipe[2].t2;
      end else begin
        pipe[2].e2_l1 = 4'd15;
        pipe[2].t2_l1 = seq1(pipe[2].t1_l1);
      end
    end

    // level-1 decision in F4
    if (pipe[4].valid)
      pipe[4].l1_override = pipe[4].l1_checked &&
        (pipe[4].e1_l1 != pipe[4].e1 || pipe[4].t1_l1 != pipe[4].t1 ||
         pipe[4].e2_l1 != pipe[4].e2 || pipe[4].t2_l1 != pipe[4].t2);

    // level-2 decision in F5
    if (pipe[5].valid)
      pipe[5].l2_override = pipe[5].l2_checked && pipe[5].l2_hit &&
        !(pipe[5].l1_checked && pipe[5].hit0) &&
        (pipe[5].e1_l2 != pipe[5].e1 || pipe[5].t1_l2 != pipe[5].t1);

    // choose the source of FA and the pair register
    redirect = fe_redirect_valid;
    take_l2 = !redirect && pipe[6].valid && pipe[6].l2_override;
    take_l1 = !redirect && !take_l2 && pipe[5].valid && pipe[5].l1_override;
    take_new = !redirect && !take_l2 && !take_l1 && fa_valid;

    // arbitrate the level-2 banks
    // FA asks for its bank whenever it is valid, also in a cycle that a redirect or an
    // override takes. L2_UNCHECKED counts losses to the engine only, not to the scrub.
    fa_bank = fa[5:4];
    fa_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      fa_ask[b] = fa_valid && fa_bank == 2'(b);
      eng_ask[b] = (eng_state[b] == ENG_READ && l2_count[b] > 0) || eng_state[b] == ENG_WRITE;
      eng_grant[b] = 1'b0;
      if (scrub_on) begin
        eng_grant[b] = 1'b0;
      end else if (eng_ask[b] && (!fa_ask[b] || eng_refusals[b] >= 2)) begin
        eng_grant[b] = 1'b1;
      end else if (fa_ask[b]) begin
        fa_grant = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++)
      if (fa_ask[b] && eng_grant[b])
        increment[7] = 1'b1;

    // search level 0 with FA
    l0_hit = 1'b0;
    l0_entry = 0;
    if (control[2]) begin
      for (int k = 0; k < L0_ENTRIES; k++) begin
        if (l0_valid[k] && l0_tag_q[k] == l0_tag(fa)) begin
          l0_hit = 1'b1;
          l0_entry = k;
        end
      end
    end

    // build the new pair and its copy-A lookup
    // Copy A is read before this cycle's write lands. A pair whose F0 sees a copy-A
    // write is unchecked, so the early read is never used.
    new_pair = '0;
    new_pair.valid = 1'b1;
    new_pair.tag = next_tag;
    new_pair.start = fa;
    new_pair.l0_hit = l0_hit;
    new_pair.l0_entry = 7'(l0_entry);
    if (l0_hit) begin
      new_pair.e1 = l0_e1[l0_entry];
      new_pair.t1 = l0_t1[l0_entry];
      new_pair.e2 = l0_e2[l0_entry];
      new_pair.t2 = l0_t2[l0_entry];
    end else begin
      new_pair.e1 = 4'd15;
      new_pair.t1 = seq1(fa);
      new_pair.e2 = 4'd15;
      new_pair.t2 = seq2(fa);
    end
    new_pair.l1_checked = !scrub_on && control[0] && !l1_write_a.valid;
    new_pair.l2_checked = !scrub_on && control[1] && fa_grant;
    words = {128'd0, l1_copy_a[fa[11:4]][1], l1_copy_a[fa[11:4]][0]};
    look = first_taken(words, 2, l1_tag(fa), fa[3:0]);
    new_pair.hit0 = look.hit;
    new_pair.way0 = look.way[0];
    new_pair.e1_l1 = look.hit ? look.slot : new_pair.e1;
    new_pair.t1_l1 = look.hit ? look.target : new_pair.t1;

    // load FA and the pair register
    n_fa = fa;
    n_fa_valid = fa_valid;
    n_next_tag = next_tag;
    pair_l1_lost = 1'b0;
    if (redirect) begin
      n_fa = fe_redirect_addr[47:2];
      n_fa_valid = 1'b1;
      n_next_tag = fe_redirect_tag + 4'd1;
      pair_valid = 1'b0;
      increment[4] = 1'b1;
    end else if (take_l2) begin
      // block 1's address and end keep their values
      pair_valid = 1'b1;
      pair_blk1 = 1'b0;
      pair_flush = 1'b1;
      pair_addr0 = pipe[6].start;
      pair_end0 = pipe[6].e1_l2;
      pair_tag = pipe[6].tag;
      n_fa = pipe[6].t1_l2;
      n_fa_valid = 1'b1;
      n_next_tag = pipe[6].tag + 4'd1;
      increment[3] = 1'b1;
    end else if (take_l1) begin
      pair_valid = 1'b1;
      pair_blk1 = 1'b1;
      pair_flush = 1'b1;
      pair_addr0 = pipe[5].start;
      pair_end0 = pipe[5].e1_l1;
      pair_addr1 = pipe[5].t1_l1;
      pair_end1 = pipe[5].e2_l1;
      pair_tag = pipe[5].tag;
      n_fa = pipe[5].t2_l1;
      n_fa_valid = 1'b1;
      n_next_tag = pipe[5].tag + 4'd1;
      increment[2] = 1'b1;
    end else if (take_new) begin
      pair_valid = 1'b1;
      pair_blk1 = 1'b1;
      pair_flush = 1'b0;
      pair_addr0 = fa;
      pair_end0 = new_pair.e1;
      pair_addr1 = new_pair.t1;
      pair_end1 = new_pair.e2;
      pair_tag = next_tag;
      n_fa = new_pair.t2;
      n_next_tag = next_tag + 4'd1;
      pair_l1_lost = !scrub_on && control[0] && l1_write_a.valid;
      increment[0] = 1'b1;
      increment[1] = l0_hit;
    end else begin
      pair_valid = 1'b0;
    end
    fa = n_fa;
    fa_valid = n_fa_valid;
    next_tag = n_next_tag;

    // advance the checks and apply the kill rules
    emit_meta = pipe[5].valid && !redirect && !take_l2;
    retired = pipe[5];
    for (int s = 1; s <= 6; s++)
      n_pipe[s] = '0;
    if (!redirect && !take_l2) begin
      n_pipe[6] = pipe[5];
      if (!take_l1) begin
        for (int s = 2; s <= 5; s++)
          n_pipe[s] = pipe[s-1];
        if (take_new)
          n_pipe[1] = new_pair;
      end
    end
    for (int s = 1; s <= 6; s++)
      pipe[s] = n_pipe[s];

    // register the metadata
    meta_valid = emit_meta;
    if (emit_meta) begin
      meta_tag = retired.tag;
      meta_l0_hit = retired.l0_hit;
      meta_l0_entry = retired.l0_hit ? retired.l0_entry : 7'd0;
      meta_l1_hit = retired.l1_checked ? {retired.hit1, retired.hit0} : 2'b00;
      meta_l1_way = retired.l1_checked ? {retired.hit1 & retired.way1, retired.hit0 & retired.way0}
                                       : 2'b00;
      meta_l2_hit = retired.l2_checked && retired.l2_hit;
      meta_l2_way = retired.l2_checked && retired.l2_hit ? retired.l2_way : 2'b00;
    end

    // decode the captured update
    decode = capture_valid;
    word = capture_data;
    start = word[UP_START_HI:UP_START_LO];
    slot = word[UP_SLOT_HI:UP_SLOT_LO];
    target = word[UP_TARGET_HI:UP_TARGET_LO];
    branch_type = word[UP_TYPE_HI:UP_TYPE_LO];
    taken = word[UP_TAKEN];
    mispredicted = word[UP_MISPREDICTED];
    block = word[UP_BLOCK];
    hit_l0 = word[UP_L0_HIT];
    hit_l1 = word[UP_L1_HIT];
    way_l1 = word[UP_L1_WAY];
    hit_l2 = word[UP_L2_HIT];
    alloc = decode && taken && (mispredicted || !hit_l1);
    inval = decode && !taken && mispredicted;
    learn2 = decode && taken && !block && !hit_l2;

    // level-1 write request
    n_l1_write = '0;
    if (alloc) begin
      n_l1_write.valid = 1'b1;
      n_l1_write.row = start[11:4];
      n_l1_write.way = hit_l1 ? way_l1 : alloc_toggle;
      n_l1_write.data = {1'b1, branch_type, slot, l1_tag(start), target};
      if (!hit_l1)
        alloc_toggle = !alloc_toggle;
    end else if (inval && hit_l1) begin
      n_l1_write.valid = 1'b1;
      n_l1_write.row = start[11:4];
      n_l1_write.way = way_l1;
      n_l1_write.data = 64'd0;
    end

    // level-2 request, dropped on a full queue
    push = 1'b0;
    push_bank = start[5:4];
    push_request.invalidate = inval;
    push_request.row = start[13:6];
    push_request.entry = {1'b1, branch_type, slot, l2_tag(start), target};
    if (alloc || learn2 || inval) begin
      if (l2_count[push_bank] >= L2Q_DEPTH)
        increment[6] = 1'b1;
      else
        push = 1'b1;
    end

    // level-0 request from the kept update
    n_probe = '0;
    if (decode && taken) begin
      if (kept_valid && start == kept_target) begin
        n_probe.valid = 1'b1;
        n_probe.tag = l0_tag(kept_start);
        n_probe.e1 = kept_slot;
        n_probe.t1 = start;
        n_probe.e2 = slot;
        n_probe.t2 = target;
        kept_valid = 1'b0;
      end else begin
        kept_valid = 1'b1;
        kept_start = start;
        kept_slot = slot;
        kept_target = target;
      end
    end else if (inval) begin
      // an INVAL update drops the kept update
      kept_valid = 1'b0;
    end
    if (inval && hit_l0) begin
      n_probe.valid = 1'b1;
      n_probe.invalidate = 1'b1;
      n_probe.entry = word[UP_L0_ENTRY_HI:UP_L0_ENTRY_LO];
      n_probe.block = block;
      n_probe.start = start;
    end

    // capture the next update
    if (up_valid && up_ready_q) begin
      capture_valid = 1'b1;
      capture_data = up_data;
      increment[5] = 1'b1;
    end else begin
      capture_valid = 1'b0;
    end

    // drop a pair write while CONTROL.L0_ALLOC_OFF is set
    // The bit is read before this cycle's register access, so a request that
    // probes in the cycle of a CONTROL write sees the old value.
    if (l0_probe.valid && !l0_probe.invalidate && control[3])
      l0_probe.valid = 1'b0;

    // probe level 0 as it will be after the write in W
    n_write = '0;
    if (l0_probe.valid) begin
      found = 1'b0;
      found_entry = 0;
      for (int k = 0; k < L0_ENTRIES; k++) begin
        view_valid = l0_valid[k];
        view_tag = l0_tag_q[k];
        if (l0_write.valid && int'(l0_write.entry) == k) begin
          view_valid = l0_write.set;
          view_tag = l0_write.tag;
        end
        if (!l0_probe.invalidate && !found && view_valid && view_tag == l0_probe.tag) begin
          found = 1'b1;
          found_entry = k;
        end
      end
      if (!l0_probe.invalidate) begin
        if (found) begin
          view_e1 = l0_e1[found_entry];
          view_t1 = l0_t1[found_entry];
          view_e2 = l0_e2[found_entry];
          view_t2 = l0_t2[found_entry];
          if (l0_write.valid && int'(l0_write.entry) == found_entry) begin
            view_e1 = l0_write.e1;
            view_t1 = l0_write.t1;
            view_e2 = l0_write.e2;
            view_t2 = l0_write.t2;
          end
          if (view_e1 != l0_probe.e1 || view_t1 != l0_probe.t1 ||
              view_e2 != l0_probe.e2 || view_t2 != l0_probe.t2) begin
            n_write.valid = 1'b1;
            n_write.entry = 7'(found_entry);
          end
        end else begin
          n_write.valid = 1'b1;
          n_write.entry = 7'(l0_pointer);
          l0_pointer = (l0_pointer + 1) % L0_ENTRIES;
        end
        n_write.set = 1'b1;
        n_write.tag = l0_probe.tag;
        n_write.e1 = l0_probe.e1;
        n_write.t1 = l0_probe.t1;
        n_write.e2 = l0_probe.e2;
        n_write.t2 = l0_probe.t2;
      end else if (int'(l0_probe.entry) < L0_ENTRIES) begin
        found_entry = int'(l0_probe.entry);
        view_valid = l0_valid[found_entry];
        view_tag = l0_tag_q[found_entry];
        view_t1 = l0_t1[found_entry];
        if (l0_write.valid && int'(l0_write.entry) == found_entry) begin
          view_valid = l0_write.set;
          view_tag = l0_write.tag;
          view_t1 = l0_write.t1;
        end
        if (view_valid && (l0_probe.block ? view_t1 == l0_probe.start
                                          : view_tag == l0_tag(l0_probe.start))) begin
          n_write.valid = 1'b1;
          n_write.entry = l0_probe.entry;
          n_write.set = 1'b0;
        end
      end
    end

    // write level 0
    if (l0_write.valid) begin
      l0_valid[l0_write.entry] = l0_write.set;
      l0_tag_q[l0_write.entry] = l0_write.tag;
      l0_e1[l0_write.entry] = l0_write.e1;
      l0_t1[l0_write.entry] = l0_write.t1;
      l0_e2[l0_write.entry] = l0_write.e2;
      l0_t2[l0_write.entry] = l0_write.t2;
    end
    l0_write = n_write;
    l0_probe = n_probe;

    // write the level-1 copies
    if (l1_write_a.valid)
      l1_copy_a[l1_write_a.row][l1_write_a.way] = l1_write_a.data;
    if (l1_write_b2.valid)
      l1_copy_b[l1_write_b2.row][l1_write_b2.way] = l1_write_b2.data;
    l1_write_b2 = l1_write_b1;
    l1_write_b1 = l1_write_a;
    l1_write_a = n_l1_write;

    // step the level-2 engines and their bank accesses
    for (int b = 0; b < 4; b++) begin
      pop[b] = 1'b0;
      if (bank_op[b] == OP_WRITE)
        l2_mem[b][bank_op_macro[b]][bank_op_row[b]] = bank_op_data[b];
      bank_op[b] = OP_NONE;
      if (eng_grant[b]) begin
        eng_refusals[b] = 0;
        bank_op_row[b] = l2_queue[b][0].row;
        if (eng_state[b] == ENG_READ) begin
          bank_op[b] = OP_READ;
          eng_state[b] = ENG_WAIT;
        end else begin
          bank_op[b] = OP_WRITE;
          bank_op_macro[b] = eng_macro[b];
          bank_op_data[b] = eng_merged[b];
          pop[b] = 1'b1;
          eng_state[b] = ENG_READ;
        end
      end else begin
        if (eng_ask[b] && fa_ask[b] && !scrub_on)
          eng_refusals[b]++;
        if (fa_ask[b] && !scrub_on)
          bank_op[b] = OP_FA;
        if (eng_state[b] == ENG_WAIT) begin
          eng_state[b] = ENG_MERGE;
        end else if (eng_state[b] == ENG_MERGE) begin
          entry_word = l2_queue[b][0].entry;
          merge_way = -1;
          merge_write = 1'b1;
          for (int w = 3; w >= 0; w--) begin
            way_word = eng_words[b][w*64 +: 64];
            if (way_word[ENTRY_VALID] &&
                way_word[ENTRY_TAG_HI:ENTRY_TAG_LO] == entry_word[ENTRY_TAG_HI:ENTRY_TAG_LO] &&
                way_word[ENTRY_SLOT_HI:ENTRY_SLOT_LO] == entry_word[ENTRY_SLOT_HI:ENTRY_SLOT_LO])
              merge_way = w;
          end
          if (l2_queue[b][0].invalidate) begin
            if (merge_way < 0)
              merge_write = 1'b0;
            else
              entry_word = 64'd0;
          end else if (merge_way >= 0) begin
            if (eng_words[b][merge_way*64 +: 64] == entry_word)
              merge_write = 1'b0;
          end else begin
            for (int w = 3; w >= 0; w--) begin
              way_word = eng_words[b][w*64 +: 64];
              if (!way_word[ENTRY_VALID])
                merge_way = w;
            end
            if (merge_way < 0) begin
              merge_way = int'(repl_counter[b]);
              repl_counter[b] = repl_counter[b] + 2'd1;
            end
          end
          if (merge_write) begin
            eng_words[b][merge_way*64 +: 64] = entry_word;
            eng_macro[b] = merge_way[1];
            eng_merged[b] = merge_way[1] ? eng_words[b][255:128] : eng_words[b][127:0];
            eng_state[b] = ENG_WRITE;
          end else begin
            pop[b] = 1'b1;
            eng_state[b] = ENG_READ;
          end
        end
      end
    end

    // move the level-2 queues
    for (int b = 0; b < 4; b++) begin
      if (pop[b]) begin
        for (int i = 0; i < L2Q_DEPTH - 1; i++)
          l2_queue[b][i] = l2_queue[b][i+1];
        l2_count[b]--;
      end
      if (push && push_bank == 2'(b)) begin
        l2_queue[b][l2_count[b]] = push_request;
        l2_count[b]++;
      end
    end

    // scrub one row of every macro
    // The row is cleared in its own scrub cycle. The design writes it a cycle later
    // through the bank address register, which no checked read can see.
    if (scrub_on) begin
      for (int w = 0; w < 2; w++) begin
        l1_copy_a[scrub_count][w] = 64'd0;
        l1_copy_b[scrub_count][w] = 64'd0;
      end
      for (int b = 0; b < 4; b++)
        for (int m = 0; m < 2; m++)
          l2_mem[b][m][scrub_count] = 128'd0;
      scrub_count++;
    end
    up_ready_q = scrub_count >= SCRUB_ROWS;

    // count events; a register write stands over an increment
    // Events reach the counters through one register stage, so a counter
    // moves at the end of the cycle after its event.
    for (int i = 0; i < 9; i++)
      if (event_q[i])
        counters[i] = counters[i] + 32'd1;
    for (int i = 0; i < 9; i++)
      event_q[i] = increment[i];
    if (access && cmd_write) begin
      if (counter_index(cmd_addr) >= 0)
        counters[counter_index(cmd_addr)] = cmd_wdata;
      else if (cmd_addr == REG_CONTROL)
        control = cmd_wdata[3:0];
    end
    if (access)
      core_rdata = access_value;

    // handshake flags
    core_busy = req_sync2 || core_ack;
    core_ack = req_sync2;
  endtask

  always @(posedge clk) begin
    if (core_run === 1'b1)
      core_cycle();
    else
      core_reset();
    core_run = core_sync2;

    // close the update port in the first cycle of a reset
    if (core_run !== 1'b1)
      up_ready_q = 1'b0;

    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    req_sync2 = req_sync1;
    req_sync1 = req_flag;
  end

  // register-port side
  always @(posedge reg_clk) begin
    if (port_run !== 1'b1) begin
      port_state = REG_IDLE;
      req_flag = 1'b0;
      ack_q = 1'b0;
    end else begin
      case (port_state)
        REG_IDLE:
          if (in_req && !busy_sync2) begin
            cmd_write = in_write;
            cmd_addr = in_addr;
            cmd_wdata = in_wdata;
            req_flag = 1'b1;
            port_state = REG_WAIT;
          end
        REG_WAIT:
          if (ack_sync2) begin
            rdata_q = core_rdata;
            ack_q = 1'b1;
            req_flag = 1'b0;
            port_state = REG_DONE;
          end
        default:
          if (!in_req) begin
            ack_q = 1'b0;
            port_state = REG_IDLE;
          end
      endcase
    end
    in_req = rp_req;
    in_write = rp_write;
    in_addr = rp_addr;
    in_wdata = rp_wdata;
    ack_sync2 = ack_sync1;
    ack_sync1 = core_ack;
    busy_sync2 = busy_sync1;
    busy_sync1 = core_busy;
    port_run = port_sync2;
    port_sync2 = port_sync1;
    port_sync1 = reg_rst_n;
  end

endmodule
