// Lubango-BTB testbench helpers

`timescale 1ns/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

package btb_tb_pkg;
  import btb_pkg::*;

  typedef logic [ADDR_W-1:0] addr_t;

  // metadata of one pair, as the fetch unit keeps it
  typedef struct packed {
    logic       valid;
    logic       l0_hit;
    logic [6:0] l0_entry;
    logic [1:0] l1_hit;
    logic [1:0] l1_way;
    logic       l2_hit;
    logic [1:0] l2_way;
  } meta_t;

  // one resolved branch
  typedef struct packed {
    addr_t      start;
    logic [3:0] slot;
    addr_t      target;
    logic [2:0] branch_type;
    logic       taken;
    logic       mispredicted;
    logic [3:0] tag;
    logic       block;
  } branch_t;

  // address bits 47:2 from a line and a slot
  function automatic addr_t at(longint line, int slot);
    return {line[41:0], slot[3:0]};
  endfunction

  function automatic logic [47:0] byte_address(addr_t a);
    return {a, 2'b00};
  endfunction

  function automatic addr_t next_line(addr_t a, int lines);
    return {a[45:4] + 42'(lines), 4'd0};
  endfunction

  // build the update word with the pair's metadata
  function automatic logic [UP_W-1:0] update_word(branch_t b, meta_t m);
    logic [UP_W-1:0] word;
    word = '0;
    word[UP_START_HI:UP_START_LO] = b.start;
    word[UP_SLOT_HI:UP_SLOT_LO] = b.slot;
    word[UP_TARGET_HI:UP_TARGET_LO] = b.target;
    word[UP_TYPE_HI:UP_TYPE_LO] = b.branch_type;
    word[UP_TAKEN] = b.taken;
    word[UP_MISPREDICTED] = b.mispredicted;
    word[UP_PAIR_TAG_HI:UP_PAIR_TAG_LO] = b.tag;
    word[UP_BLOCK] = b.block;
    if (m.valid) begin
      word[UP_L0_HIT] = m.l0_hit;
      word[UP_L0_ENTRY_HI:UP_L0_ENTRY_LO] = m.l0_entry;
      word[UP_L1_HIT] = b.block ? m.l1_hit[1] : m.l1_hit[0];
      word[UP_L1_WAY] = b.block ? m.l1_way[1] : m.l1_way[0];
      word[UP_L2_HIT] = b.block ? 1'b0 : m.l2_hit;
      word[UP_L2_WAY_HI:UP_L2_WAY_LO] = m.l2_way;
    end
    return word;
  endfunction

  // metadata written by hand, for branches of pairs that were never fetched
  function automatic meta_t hand_meta(logic l0_hit, int l0_entry, logic l1_hit,
                                      logic l1_way, logic l2_hit);
    meta_t m;
    m = '0;
    m.valid = 1'b1;
    m.l0_hit = l0_hit;
    m.l0_entry = 7'(l0_entry);
    m.l1_hit = {l1_hit, l1_hit};
    m.l1_way = {l1_way, l1_way};
    m.l2_hit = l2_hit;
    return m;
  endfunction

  // the update writes copy A: an allocation, or an invalidate with a level-1 hit
  function automatic logic writes_copy_a(logic [UP_W-1:0] word);
    logic taken, mispredicted, l1_hit;
    taken = word[UP_TAKEN];
    mispredicted = word[UP_MISPREDICTED];
    l1_hit = word[UP_L1_HIT];
    return taken && (mispredicted || !l1_hit) || !taken && mispredicted && l1_hit;
  endfunction

  function automatic branch_t branch(addr_t start, int slot, addr_t target, logic taken,
                                     logic mispredicted, logic block);
    branch_t b;
    b.start = start;
    b.slot = 4'(slot);
    b.target = target;
    b.branch_type = taken ? 3'd1 : 3'd0;
    b.taken = taken;
    b.mispredicted = mispredicted;
    b.tag = 4'd0;
    b.block = block;
    return b;
  endfunction

endpackage
