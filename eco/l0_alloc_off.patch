--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -144,6 +144,7 @@
 
   // control
   logic l0_enable;
+  logic l0_alloc_off;
   logic l1_enable;
   logic l2_enable;
 
@@ -164,6 +165,7 @@
   logic [SLOT_W-1:0]     push_slot;
   logic [2:0]            push_type;
   logic [ADDR_W-1:0]     push_target;
+  logic                  update_request_valid;
   logic                  request_valid;
   logic                  request_pair;
   logic [L0_TAG_W-1:0]   request_tag;
@@ -198,7 +200,7 @@
     .push_slot       (push_slot),
     .push_type       (push_type),
     .push_target     (push_target),
-    .l0_valid        (request_valid),
+    .l0_valid        (update_request_valid),
     .l0_pair         (request_pair),
     .l0_tag_key      (request_tag),
     .l0_e1           (request_e1),
@@ -210,6 +212,10 @@
     .update_event    (update_event)
   );
 
+  // Level 0 takes no pair write from an update while CONTROL.L0_ALLOC_OFF
+  // is set; invalidates pass.
+  assign request_valid = update_request_valid && !(request_pair && l0_alloc_off);
+
   // level 0
   btb_l0 #(
     .ENTRIES (L0_ENTRIES)
@@ -424,6 +430,7 @@
     .l1_enable  (l1_enable),
     .l2_enable  (l2_enable),
     .l0_enable  (l0_enable),
+    .l0_alloc_off (l0_alloc_off),
     .scrub_done (!scrub_running),
     .fa_valid   (fa_valid),
     .events     (events)
--- a/rtl/btb_regs.sv
+++ b/rtl/btb_regs.sv
@@ -20,6 +20,7 @@
   output logic              l1_enable,
   output logic              l2_enable,
   output logic              l0_enable,
+  output logic              l0_alloc_off,
   input  logic              scrub_done,
   input  logic              fa_valid,
   input  logic [EVENTS-1:0] events
@@ -130,19 +131,20 @@
   };
 
   // read the registers
-  logic [2:0]                  control;
+  logic [3:0]                  control;
   logic [EVENTS-1:0][31:0]     counter;
   logic [31:0]                 read_value;
 
   assign l1_enable = control[0];
   assign l2_enable = control[1];
   assign l0_enable = control[2];
+  assign l0_alloc_off = control[3];
 
   always_comb begin
     read_value = '0;
     case (command_addr)
       REG_ID:      read_value = ID_VALUE;
-      REG_CONTROL: read_value = {29'd0, control};
+      REG_CONTROL: read_value = {28'd0, control};
       REG_STATUS:  read_value = {30'd0, fa_valid, scrub_done};
       default: begin
         for (int i = 0; i < EVENTS; i++)
@@ -166,9 +168,9 @@
 
   always_ff @(posedge clk) begin
     if (reset)
-      control <= 3'b111;
+      control <= 4'b0111;
     else if (access && command_write && command_addr == REG_CONTROL)
-      control <= command_wdata[2:0];
+      control <= command_wdata[3:0];
   end
 
   // Increment through a prefix AND of log depth, one kept level at a time.
--- a/model/btb_model.sv
+++ b/model/btb_model.sv
@@ -227,7 +227,7 @@
   logic         up_ready_q;
 
   // registers
-  logic [2:0]  control;
+  logic [3:0]  control;
   logic [31:0] counters [9];
   logic        event_q [9];
 
@@ -326,7 +326,7 @@
       return counters[index];
     case (address)
       REG_ID:      return ID_VALUE;
-      REG_CONTROL: return {29'd0, control};
+      REG_CONTROL: return {28'd0, control};
       REG_STATUS:  return {30'd0, fa_valid, scrub_count >= SCRUB_ROWS};
       default:     return 32'd0;
     endcase
@@ -360,7 +360,7 @@
     kept_valid = 1'b0;
     scrub_count = 0;
     up_ready_q = 1'b0;
-    control = 3'b111;
+    control = 4'b0111;
     for (int i = 0; i < 9; i++) begin
       counters[i] = 32'd0;
       event_q[i] = 1'b0;
@@ -718,6 +718,12 @@
       capture_valid = 1'b0;
     end
 
+    // drop a pair write while CONTROL.L0_ALLOC_OFF is set
+    // The bit is read before this cycle's register access, so a request that
+    // probes in the cycle of a CONTROL write sees the old value.
+    if (l0_probe.valid && !l0_probe.invalidate && control[3])
+      l0_probe.valid = 1'b0;
+
     // probe level 0 as it will be after the write in W
     n_write = '0;
     if (l0_probe.valid) begin
@@ -912,7 +918,7 @@
       if (counter_index(cmd_addr) >= 0)
         counters[counter_index(cmd_addr)] = cmd_wdata;
       else if (cmd_addr == REG_CONTROL)
-        control = cmd_wdata[2:0];
+        control = cmd_wdata[3:0];
     end
     if (access)
       core_rdata = access_value;
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -324,6 +324,7 @@
   longint  count_updates = 0;
   longint  count_redirects = 0;
   int      l1_unchecked_checks = 0;
+  int      l0_alloc_off_checks = 0;
 
   // copy-A writes by cycle, and the cycles in which L1_UNCHECKED should move
   logic    copy_a_write [64] = '{default: 1'b0};
@@ -959,6 +960,8 @@
       $display("FIGURE l2_override_cycles %0d", max_l2_override);
     if (l1_unchecked_checks > 0)
       $display("FIGURE l1_unchecked_checks %0d", l1_unchecked_checks);
+    if (l0_alloc_off_checks > 0)
+      $display("FIGURE l0_alloc_off_checks %0d", l0_alloc_off_checks);
   endtask
 
   task automatic summary();
@@ -1065,6 +1068,19 @@
       fail($sformatf("L1_UNCHECKED reads %08h, expected %08h", rdata, value));
   endtask
 
+  // read a register and compare it with the model's read data
+  task automatic expect_register_as_model(logic [15:0] address);
+    logic [31:0] rdata;
+    reg_read(address, rdata);
+    if (rdata !== m_rp_rdata)
+      fail($sformatf("register %04h reads %08h, the model %08h", address, rdata, m_rp_rdata));
+  endtask
+
+  task automatic expect_control(logic [31:0] value);
+    expect_register(REG_CONTROL, value);
+    l0_alloc_off_checks++;
+  endtask
+
   // recorded L1_UNCHECKED increments in a range of cycles
   function automatic int l1_lost_within(longint first, longint last);
     int n;
@@ -1330,7 +1346,7 @@
     // level 0 switched off
     $display("cycle %0d: CONTROL.L0_ENABLE clear", cycle);
     reg_write(REG_CONTROL, 32'hFFFF_FFFB);
-    expect_register(REG_CONTROL, 32'h3);
+    expect_register_as_model(REG_CONTROL);
     fetch(key[1]);
     expect_miss(key[1]);
     reg_write(REG_CONTROL, 32'h7);
@@ -1354,6 +1370,228 @@
     fetch(at(42'h50800 + 4 * last, last % 16));
     expect_pair(at(42'h50800 + 4 * last, last % 16), last % 16, at(42'h60000 + 4 * last, 0), 15);
     read_all_registers();
+    exercise_l0_alloc_off();
+  endtask
+
+  // ------------------------------------------------------------------
+  // CONTROL.L0_ALLOC_OFF against level 0
+
+  // The stream's keys and block-1 starts are two lines apart, so a level-0 miss
+  // leads FA to the next key as a hit does.
+  localparam longint ALLOC_OFF_LINE = 42'h9_1000;
+  localparam int     ALLOC_OFF_PAIRS = 32;
+
+  longint alloc_off_accepts [$];
+  longint alloc_off_access;
+
+  function automatic longint alloc_off_stream_line(int trial);
+    return 42'hA_0000 + 42'h1_0000 * trial + 42'h200 + 42'h80 * trial;
+  endfunction
+
+  // record the cycle of each accepted update and of the core's register access
+  // The model's handshake flags are read at the falling edge, where they are
+  // stable, and give the access cycle exactly.
+  task automatic watch_alloc_off(int updates);
+    longint accepted;
+    alloc_off_accepts.delete();
+    alloc_off_access = -1;
+    accepted = count_updates;
+    while (alloc_off_accepts.size() < updates || alloc_off_access < 0) begin
+      @(negedge clk);
+      if (alloc_off_access < 0 && model.req_sync2 && !model.core_ack)
+        alloc_off_access = cycle;
+      @(posedge clk);
+      if (count_updates != accepted) begin
+        accepted = count_updates;
+        alloc_off_accepts.push_back(last_accept);
+      end
+    end
+  endtask
+
+  // a stream of joined pairs with a CONTROL write that sets or clears the bit
+  // A pair's request probes two cycles after its second update is accepted and
+  // takes the bit as it was at the start of that cycle.
+  task automatic alloc_off_trial(int trial, logic set_bit, int delay, output int offset);
+    longint line;
+    addr_t  key [ALLOC_OFF_PAIRS + 1];
+    addr_t  t1 [ALLOC_OFF_PAIRS];
+    int     e1 [ALLOC_OFF_PAIRS];
+    int     e2 [ALLOC_OFF_PAIRS];
+    longint probe [ALLOC_OFF_PAIRS];
+    logic   seen_bit;
+    logic   written [ALLOC_OFF_PAIRS];
+    int     meeting;
+    int     first;
+    int     last;
+
+    line = alloc_off_stream_line(trial);
+    for (int i = 0; i <= ALLOC_OFF_PAIRS; i++)
+      key[i] = at(line + 2 * i, 0);
+    for (int i = 0; i < ALLOC_OFF_PAIRS; i++) begin
+      e1[i] = 4 + i % 8;
+      t1[i] = at(line + 2 * i + 1, 1 + i % 4);
+      e2[i] = 9 + i % 4;
+    end
+    // the old value of the bit
+    reg_write(REG_CONTROL, set_bit ? 32'h7 : 32'hF);
+    tick(10);
+
+    // start the stream at a fixed phase of reg_clk
+    // The first tick ends on a clk edge, so each step of the delay moves the
+    // stream by exactly one cycle against the register access.
+    @(posedge reg_clk);
+    tick(delay + 1);
+    fork
+      watch_alloc_off(2 * ALLOC_OFF_PAIRS);
+      begin
+        for (int i = 0; i < ALLOC_OFF_PAIRS; i++)
+          train_pair(key[i], e1[i], t1[i], e2[i], key[i + 1], quiet());
+        reg_write(REG_CONTROL, set_bit ? 32'hF : 32'h7);
+      end
+    join
+    wait_updates();
+    tick(6);
+
+    // expected outcome of each request from its probe cycle
+    meeting = -1;
+    offset = -1;
+    for (int i = 0; i < ALLOC_OFF_PAIRS; i++) begin
+      probe[i] = alloc_off_accepts[2 * i + 1] + 2;
+      seen_bit = probe[i] <= alloc_off_access ? !set_bit : set_bit;
+      written[i] = !seen_bit;
+      if (probe[i] == alloc_off_access || probe[i] == alloc_off_access + 1) begin
+        meeting = i;
+        offset = int'(probe[i] - alloc_off_access);
+      end
+    end
+    if (meeting < 0) begin
+      $display("cycle %0d: CONTROL written in cycle %0d, no request probes in it or after it",
+               cycle, alloc_off_access);
+      return;
+    end
+    $display("cycle %0d: CONTROL written in cycle %0d, pair %0d of %0d probes %0d cycle(s) later",
+             cycle, alloc_off_access, meeting, ALLOC_OFF_PAIRS, offset);
+    if (meeting < 3 || meeting > ALLOC_OFF_PAIRS - 4)
+      fail("the CONTROL write fell near an end of the stream");
+
+    // walk the pairs around the write
+    // Pair tags wrap after 16 pairs, so the walk is checked as soon as it ends.
+    first = meeting - 3;
+    last = meeting + 3;
+    redirect(key[first], 4'(trial));
+    tick(last - first + 4);
+    for (int i = first; i <= last; i++) begin
+      if (written[i])
+        expect_pair(key[i], e1[i], t1[i], e2[i]);
+      else
+        expect_miss(key[i]);
+      l0_alloc_off_checks++;
+    end
+  endtask
+
+  // pair writes dropped, invalidates applied, and the write meeting a request
+  task automatic exercise_l0_alloc_off();
+    addr_t held;
+    addr_t fresh;
+    addr_t straddle;
+    addr_t straddle_t1;
+    int    entry;
+    int    trial;
+    int    offset;
+    logic  met_at;
+    logic  met_after;
+
+    // a pair in level 0 before the bit is set
+    $display("cycle %0d: CONTROL.L0_ALLOC_OFF, pair writes while the bit is set", cycle);
+    held = at(ALLOC_OFF_LINE, 3);
+    fresh = at(ALLOC_OFF_LINE + 42'h10, 1);
+    straddle = at(ALLOC_OFF_LINE + 42'h20, 5);
+    straddle_t1 = at(ALLOC_OFF_LINE + 42'h21, 2);
+    train_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9, at(ALLOC_OFF_LINE + 42'h50, 0), quiet());
+    wait_updates();
+    tick(6);
+    fetch(held);
+    expect_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9);
+    entry = entry_of(held);
+    if (entry < 0)
+      fail("no level-0 entry for a trained pair");
+
+    // a new key and a rewrite of the held key, both dropped
+    reg_write(REG_CONTROL, 32'hF);
+    expect_control(32'hF);
+    train_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7, at(ALLOC_OFF_LINE + 42'h70, 0), quiet());
+    train_pair(held, 2, at(ALLOC_OFF_LINE + 42'h80, 3), 11, at(ALLOC_OFF_LINE + 42'h90, 0), quiet());
+    wait_updates();
+    tick(6);
+    fetch(fresh);
+    expect_miss(fresh);
+    l0_alloc_off_checks++;
+    fetch(held);
+    expect_pair(held, 6, at(ALLOC_OFF_LINE + 42'h40, 1), 9);
+    l0_alloc_off_checks++;
+    if (entry_of(held) != entry)
+      fail($sformatf("the held pair moved from level-0 entry %0d to %0d", entry, entry_of(held)));
+    l0_alloc_off_checks++;
+
+    // An invalidate is a level-0 request without the pair flag and must pass.
+    $display("cycle %0d: invalidate of entry %0d while CONTROL.L0_ALLOC_OFF is set", cycle, entry);
+    send(branch(held, 6, held, 1'b0, 1'b1, 1'b0), hand_meta(1'b1, entry, 1'b0, 1'b0, 1'b1));
+    wait_updates();
+    tick(6);
+    fetch(held);
+    expect_miss(held);
+    l0_alloc_off_checks++;
+
+    // first half kept while set, second half joined after the clear
+    $display("cycle %0d: a pair joined across the clear of CONTROL.L0_ALLOC_OFF", cycle);
+    send(branch(straddle, 4, straddle_t1, 1'b1, 1'b0, 1'b0), quiet());
+    wait_updates();
+    tick(6);
+    reg_write(REG_CONTROL, 32'h7);
+    expect_control(32'h7);
+    send(branch(straddle_t1, 12, at(ALLOC_OFF_LINE + 42'hA0, 0), 1'b1, 1'b0, 1'b1), quiet());
+    train_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7, at(ALLOC_OFF_LINE + 42'h70, 0), quiet());
+    wait_updates();
+    tick(6);
+    // The dropped requests left the replacement pointer after the held entry.
+    fetch(straddle);
+    expect_pair(straddle, 4, straddle_t1, 12);
+    l0_alloc_off_checks++;
+    if (entry_of(straddle) != (entry + 1) % L0_ENTRIES_BENCH)
+      fail($sformatf("level-0 entry %0d allocated after entry %0d", entry_of(straddle), entry));
+    l0_alloc_off_checks++;
+    fetch(fresh);
+    expect_pair(fresh, 4, at(ALLOC_OFF_LINE + 42'h60, 0), 7);
+    l0_alloc_off_checks++;
+    if (entry_of(fresh) != (entry + 2) % L0_ENTRIES_BENCH)
+      fail($sformatf("level-0 entry %0d allocated after entry %0d", entry_of(fresh), entry + 1));
+    l0_alloc_off_checks++;
+
+    // the write meets a request, setting and then clearing the bit
+    // Joined pairs make a request every other cycle, so the stream is moved by
+    // one cycle until one trial has a request that probes in the cycle of the
+    // write and another has one that probes in the cycle after it.
+    trial = 0;
+    for (int way = 0; way < 2; way++) begin
+      if (way == 0)
+        $display("cycle %0d: CONTROL write setting L0_ALLOC_OFF under pair writes", cycle);
+      else
+        $display("cycle %0d: CONTROL write clearing L0_ALLOC_OFF under pair writes", cycle);
+      met_at = 1'b0;
+      met_after = 1'b0;
+      for (int delay = 0; delay < 4 && !(met_at && met_after); delay++) begin
+        alloc_off_trial(trial, way == 0, delay, offset);
+        if (offset == 0)
+          met_at = 1'b1;
+        if (offset == 1)
+          met_after = 1'b1;
+        trial++;
+      end
+      if (!met_at || !met_after)
+        fail("no level-0 request probed in the cycle of the CONTROL write or the one after");
+    end
+    expect_control(32'h7);
+    read_all_registers();
   endtask
 
   // level-1 allocation, overrides and invalidates
@@ -1726,6 +1964,45 @@
     tick(40);
     reg_write(REG_CONTROL, 32'h7);
     read_all_registers();
+    exercise_l0_alloc_off_register();
+  endtask
+
+  // CONTROL.L0_ALLOC_OFF written, read back and reset
+  task automatic exercise_l0_alloc_off_register();
+    logic [31:0] rdata;
+    logic        completed;
+
+    // bit 3 beside every value of bits 2:0
+    $display("cycle %0d: CONTROL.L0_ALLOC_OFF written and read back", cycle);
+    expect_control(32'h7);
+    reg_write(REG_CONTROL, 32'hF);
+    expect_control(32'hF);
+    for (int v = 0; v < 8; v++) begin
+      reg_write(REG_CONTROL, 32'h5A5A_5A58 | v);
+      expect_control(32'h8 | v);
+    end
+
+    // clear the bit, and see it in the old value a write returns
+    reg_write(REG_CONTROL, 32'hF);
+    register_access(1'b1, REG_CONTROL, 32'h7, rdata, completed);
+    if (rdata !== 32'hF)
+      fail($sformatf("a CONTROL write returned %08h, expected the old value 0000000f", rdata));
+    l0_alloc_off_checks++;
+    expect_control(32'h7);
+
+    // kept by a register-port reset, cleared by a core reset
+    $display("cycle %0d: CONTROL.L0_ALLOC_OFF across both resets", cycle);
+    reg_write(REG_CONTROL, 32'hF);
+    port_reset(MIN_PORT_RESET);
+    expect_control(32'hF);
+    core_reset(MIN_CORE_RESET);
+    fork
+      first_redirect(at(42'hB9000, 0), 4'd4);
+      expect_control(32'h7);
+    join
+    wait_scrub();
+    expect_control(32'h7);
+    read_all_registers();
   endtask
 
   // L1_UNCHECKED in mid-traffic, against a write, with level 1 off and across resets
