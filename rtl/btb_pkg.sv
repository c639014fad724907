// Lubango-BTB shared definitions

package btb_pkg;

  // address split
  localparam int ADDR_W = 46;      // address bits 47:2
  localparam int SLOT_W = 4;
  localparam int LINE_W = 42;      // address bits 47:6
  localparam int REGION_W = 12;    // address bits 13:2, a 16 KB region
  localparam int TAG_W = 4;        // pair tag

  // level-0 entry
  localparam int L0_TAG_W = 16;    // address bits 17:2
  localparam int L0_INDEX_W = 7;

  // level-1 and level-2 entry fields, 64 bits
  localparam int ENTRY_W = 64;
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TYPE_HI = 62;
  localparam int ENTRY_TYPE_LO = 60;
  localparam int ENTRY_SLOT_HI = 59;
  localparam int ENTRY_SLOT_LO = 56;
  localparam int ENTRY_TAG_HI = 55;
  localparam int ENTRY_TAG_LO = 46;
  localparam int ENTRY_TARGET_HI = 45;
  localparam int ENTRY_TARGET_LO = 0;
  localparam int PTAG_W = 10;      // level-1 and level-2 partial tag

  // update word, up_data
  localparam int UP_W = 128;
  localparam int UP_START_LO = 0;
  localparam int UP_START_HI = 45;
  localparam int UP_SLOT_LO = 46;
  localparam int UP_SLOT_HI = 49;
  localparam int UP_TARGET_LO = 50;
  localparam int UP_TARGET_HI = 95;
  localparam int UP_TYPE_LO = 96;
  localparam int UP_TYPE_HI = 98;
  localparam int UP_TAKEN = 99;
  localparam int UP_MISPREDICTED = 100;
  localparam int UP_PAIR_TAG_LO = 101;
  localparam int UP_PAIR_TAG_HI = 104;
  localparam int UP_BLOCK = 105;
  localparam int UP_L0_HIT = 106;
  localparam int UP_L0_ENTRY_LO = 107;
  localparam int UP_L0_ENTRY_HI = 113;
  localparam int UP_L1_HIT = 114;
  localparam int UP_L1_WAY = 115;
  localparam int UP_L2_HIT = 116;
  localparam int UP_L2_WAY_LO = 117;
  localparam int UP_L2_WAY_HI = 118;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_PAIRS = 16'h0010;
  localparam logic [15:0] REG_L0_HITS = 16'h0014;
  localparam logic [15:0] REG_L1_OVERRIDES = 16'h0018;
  localparam logic [15:0] REG_L2_OVERRIDES = 16'h001C;
  localparam logic [15:0] REG_REDIRECTS = 16'h0020;
  localparam logic [15:0] REG_UPDATES = 16'h0024;
  localparam logic [15:0] REG_L2_DROPS = 16'h0028;
  localparam logic [15:0] REG_L2_UNCHECKED = 16'h002C;
  localparam logic [15:0] REG_L1_UNCHECKED = 16'h0030;
  localparam logic [31:0] ID_VALUE = 32'h4254_4231;

  // scrub length, one row a cycle
  localparam int SCRUB_ROWS = 256;

  // level-2 write queue depth, per bank
  localparam int L2Q_DEPTH = 4;

  // level-0 partial tag
  function automatic logic [L0_TAG_W-1:0] l0_tag(input logic [ADDR_W-1:0] a);
    return a[15:0];
  endfunction

  // level-1 partial tag
  function automatic logic [PTAG_W-1:0] l1_tag(input logic [ADDR_W-1:0] a);
    return a[21:12] ^ a[31:22];
  endfunction

  // level-2 partial tag
  function automatic logic [PTAG_W-1:0] l2_tag(input logic [ADDR_W-1:0] a);
    return a[23:14] ^ a[33:24];
  endfunction

  // start of a later line, slot 0
  function automatic logic [ADDR_W-1:0] line_ahead(input logic [ADDR_W-1:0] a, input logic [1:0] lines);
    return {a[ADDR_W-1:SLOT_W] + LINE_W'(lines), {SLOT_W{1'b0}}};
  endfunction

  // event counters, in register map order
  localparam int EVENTS = 9;

endpackage
