# Release 1.1: the L1_UNCHECKED counter at 0x0030, in the RTL, the reference
# model and the testbench. make eco11-source applies it to a copy of rtl/,
# model/ and tb/ in the build folder.
diff -ruN a/model/btb_model.sv b/model/btb_model.sv
--- a/model/btb_model.sv
+++ b/model/btb_model.sv
@@ -165,6 +165,7 @@
   addr_t      pair_addr1;
   logic [3:0] pair_end1;
   logic [3:0] pair_tag;
+  logic       pair_l1_lost;
 
   // check pipeline, index is the F stage
   pair_t pipe [1:6];
@@ -227,8 +228,8 @@
 
   // registers
   logic [2:0]  control;
-  logic [31:0] counters [8];
-  logic        event_q [8];
+  logic [31:0] counters [9];
+  logic        event_q [9];
 
   // register block, core side
   logic        req_sync1, req_sync2;
@@ -313,6 +314,7 @@
       REG_UPDATES:      return 5;
       REG_L2_DROPS:     return 6;
       REG_L2_UNCHECKED: return 7;
+      REG_L1_UNCHECKED: return 8;
       default:          return -1;
     endcase
   endfunction
@@ -334,6 +336,7 @@
   task automatic core_reset();
     fa_valid = 1'b0;
     pair_valid = 1'b0;
+    pair_l1_lost = 1'b0;
     for (int s = 1; s <= 6; s++)
       pipe[s].valid = 1'b0;
     meta_valid = 1'b0;
@@ -358,7 +361,7 @@
     scrub_count = 0;
     up_ready_q = 1'b0;
     control = 3'b111;
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 9; i++) begin
       counters[i] = 32'd0;
       event_q[i] = 1'b0;
     end
@@ -371,7 +374,7 @@
     logic        scrub_on;
     logic        access;
     logic [31:0] access_value;
-    logic        increment [8];
+    logic        increment [9];
     logic        redirect;
     logic        take_l2, take_l1, take_new;
     logic        fa_ask [4];
@@ -416,9 +419,14 @@
     logic [63:0] way_word;
 
     scrub_on = scrub_count < SCRUB_ROWS;
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 9; i++)
       increment[i] = 1'b0;
 
+    // count a new pair in F1 that lost its copy-A read
+    // The flag travels with the pair register, so L1_UNCHECKED moves at the end of
+    // F2, one cycle after PAIRS.
+    increment[8] = pair_valid && !pair_flush && pair_l1_lost;
+
     // perform a register access
     access = req_sync2 && !core_ack;
     access_value = register_value(cmd_addr);
@@ -542,6 +550,7 @@
     n_fa = fa;
     n_fa_valid = fa_valid;
     n_next_tag = next_tag;
+    pair_l1_lost = 1'b0;
     if (redirect) begin
       n_fa = fe_redirect_addr[47:2];
       n_fa_valid = 1'b1;
@@ -584,6 +593,7 @@
       pair_tag = next_tag;
       n_fa = new_pair.t2;
       n_next_tag = next_tag + 4'd1;
+      pair_l1_lost = !scrub_on && control[0] && l1_write_a.valid;
       increment[0] = 1'b1;
       increment[1] = l0_hit;
     end else begin
@@ -893,10 +903,10 @@
     // count events; a register write stands over an increment
     // Events reach the counters through one register stage, so a counter
     // moves at the end of the cycle after its event.
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 9; i++)
       if (event_q[i])
         counters[i] = counters[i] + 32'd1;
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 9; i++)
       event_q[i] = increment[i];
     if (access && cmd_write) begin
       if (counter_index(cmd_addr) >= 0)
diff -ruN a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -379,10 +379,26 @@
     .meta_l2_way       (fe_meta_l2_way)
   );
 
+  // pairs left unchecked at level 1: in the pair's F0 an update wrote copy A
+  // while level 1 was enabled; the event is the pair's F1, registered once
+  logic l1_lost_f1;
+  logic l1_lost_event;
+
+  always_ff @(posedge clk)
+    l1_lost_f1 <= !scrub_running && l1_enable && |copy_a_ways;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      l1_lost_event <= 1'b0;
+    else
+      l1_lost_event <= pair_checked && l1_lost_f1;
+  end
+
   // register block
   logic [EVENTS-1:0] events;
 
   assign events = {
+    l1_lost_event,
     lost_event,
     drop_event,
     update_event,
diff -ruN a/rtl/btb_pkg.sv b/rtl/btb_pkg.sv
--- a/rtl/btb_pkg.sv
+++ b/rtl/btb_pkg.sv
@@ -61,6 +61,7 @@
   localparam logic [15:0] REG_UPDATES = 16'h0024;
   localparam logic [15:0] REG_L2_DROPS = 16'h0028;
   localparam logic [15:0] REG_L2_UNCHECKED = 16'h002C;
+  localparam logic [15:0] REG_L1_UNCHECKED = 16'h0030;
   localparam logic [31:0] ID_VALUE = 32'h4254_4231;
 
   // scrub length, one row a cycle
@@ -90,6 +91,6 @@
   endfunction
 
   // event counters, in register map order
-  localparam int EVENTS = 8;
+  localparam int EVENTS = 9;
 
 endpackage
diff -ruN a/rtl/btb_regs.sv b/rtl/btb_regs.sv
--- a/rtl/btb_regs.sv
+++ b/rtl/btb_regs.sv
@@ -117,6 +117,7 @@
   end
 
   localparam logic [EVENTS-1:0][15:0] COUNTER_ADDR = {
+    REG_L1_UNCHECKED,
     REG_L2_UNCHECKED,
     REG_L2_DROPS,
     REG_UPDATES,
diff -ruN a/tb/btb_tb.sv b/tb/btb_tb.sv
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -307,6 +307,12 @@
   longint  count_meta = 0;
   longint  count_updates = 0;
   longint  count_redirects = 0;
+  int      l1_unchecked_checks = 0;
+
+  // copy-A writes by cycle, and the cycles in which L1_UNCHECKED should move
+  logic    copy_a_write [64] = '{default: 1'b0};
+  logic    record_l1_lost = 1'b0;
+  longint  l1_lost_at [$];
 
   // measurement window
   logic    window_on = 1'b0;
@@ -378,6 +384,8 @@
         seen_cycle[tag] = cycle;
         seen_valid[tag] = 1'b1;
         seen_meta[tag] = '0;
+        if (record_l1_lost && copy_a_write[(cycle - 1) % 64])
+          l1_lost_at.push_back(cycle + 1);
         live.push_back(tag);
         if (live.size() > 16)
           void'(live.pop_front());
@@ -598,6 +606,8 @@
     scan_in = 8'(random32());
 
     // offer one update; it is accepted when up_ready is high
+    // An accepted update that writes level 1 drives copy A two cycles later.
+    copy_a_write[(cycle + 2) % 64] = 1'b0;
     if (update_queue.size() == 0 && random_updates && below(1000) < update_rate)
       update_queue.push_back(random_update());
     if (update_queue.size() > 0) begin
@@ -605,6 +615,7 @@
       up_data = word_of(update_queue[0]);
       if (d_up_ready && core_pin) begin
         void'(update_queue.pop_front());
+        copy_a_write[(cycle + 2) % 64] = writes_copy_a(up_data);
         last_accept = cycle;
         if (first_accept < 0)
           first_accept = cycle;
@@ -663,6 +674,7 @@
   logic [31:0] last_rdata;
   logic        random_hold = 1'b0;
   longint      reset_port_from = 1 << 40;
+  longint      request_cycle = -1;
   longint      ack_rise_cycle = -1;
 
   task automatic compare_port_outputs();
@@ -696,10 +708,14 @@
           rp_wdata = access_queue[0].data;
           user_hold = random_hold ? below(3) : 0;
           user_state = USER_WAIT_ACK;
+          request_cycle = cycle;
+          ack_rise_cycle = -1;
         end
       end
       USER_WAIT_ACK: begin
         if (d_rp_ack) begin
+          if (ack_rise_cycle < 0)
+            ack_rise_cycle = cycle;
           if (user_hold > 0) begin
             user_hold--;
           end else begin
@@ -925,6 +941,8 @@
       $display("FIGURE l1_pair_cycles %0d", max_l1_pair);
     if (max_l2_override >= 0)
       $display("FIGURE l2_override_cycles %0d", max_l2_override);
+    if (l1_unchecked_checks > 0)
+      $display("FIGURE l1_unchecked_checks %0d", l1_unchecked_checks);
   endtask
 
   task automatic summary();
@@ -936,9 +954,10 @@
   // compare every register of the design with the model by reading it
   task automatic read_all_registers();
     logic [31:0] rdata;
-    logic [15:0] map [11] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
+    logic [15:0] map [12] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
                               REG_L1_OVERRIDES, REG_L2_OVERRIDES, REG_REDIRECTS,
-                              REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED};
+                              REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
+                              REG_L1_UNCHECKED};
     foreach (map[i])
       reg_read(map[i], rdata);
   endtask
@@ -1015,6 +1034,42 @@
     return best;
   endfunction
 
+  // read L1_UNCHECKED and compare it with the model
+  task automatic check_l1_unchecked(output logic [31:0] rdata);
+    reg_read(REG_L1_UNCHECKED, rdata);
+    if (rdata !== m_rp_rdata)
+      fail($sformatf("L1_UNCHECKED reads %08h, the model %08h", rdata, m_rp_rdata));
+    l1_unchecked_checks++;
+  endtask
+
+  task automatic expect_l1_unchecked(logic [31:0] value);
+    logic [31:0] rdata;
+    check_l1_unchecked(rdata);
+    if (rdata !== value)
+      fail($sformatf("L1_UNCHECKED reads %08h, expected %08h", rdata, value));
+  endtask
+
+  // recorded L1_UNCHECKED increments in a range of cycles
+  function automatic int l1_lost_within(longint first, longint last);
+    int n;
+    n = 0;
+    foreach (l1_lost_at[i])
+      if (l1_lost_at[i] >= first && l1_lost_at[i] <= last)
+        n++;
+    return n;
+  endfunction
+
+  // level-1 allocations, one a cycle, in lines that the fetch stream never reaches
+  task automatic send_allocations(int count, longint line);
+    for (int k = 0; k < count; k++)
+      send(branch(at(line + 3 * k, k % 16), 15, at(42'h2AA0_0000 + k, 0), 1'b1, 1'b1, 1'b0), '0);
+  endtask
+
+  task automatic wait_accepted(longint count);
+    while (count_updates < count)
+      @(posedge clk);
+  endtask
+
   // an address pool with aliases in every table
   task automatic make_pool(longint base);
     pool.delete();
@@ -1032,15 +1087,15 @@
   endtask
 
   task automatic random_register_access();
-    logic [15:0] map [14] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
+    logic [15:0] map [15] = '{REG_ID, REG_CONTROL, REG_STATUS, REG_PAIRS, REG_L0_HITS,
                               REG_L1_OVERRIDES, REG_L2_OVERRIDES, REG_REDIRECTS,
                               REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
-                              16'h000C, 16'h0030, 16'h0006};
+                              REG_L1_UNCHECKED, 16'h000C, 16'h0034, 16'h0006};
     logic [15:0] address;
     logic [31:0] data;
     logic [31:0] rdata;
     logic        completed;
-    address = map[below(14)];
+    address = map[below(15)];
     data = random32();
     if (address == REG_CONTROL && below(4) != 0)
       data = 32'h7;
@@ -1579,9 +1634,10 @@
 
   // every register, field and counter
   task automatic test_registers();
-    logic [15:0] counters [8] = '{REG_PAIRS, REG_L0_HITS, REG_L1_OVERRIDES, REG_L2_OVERRIDES,
-                                  REG_REDIRECTS, REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED};
-    logic [15:0] unmapped [7] = '{16'h000C, 16'h0030, 16'h0002, 16'h0005, 16'h0104,
+    logic [15:0] counters [9] = '{REG_PAIRS, REG_L0_HITS, REG_L1_OVERRIDES, REG_L2_OVERRIDES,
+                                  REG_REDIRECTS, REG_UPDATES, REG_L2_DROPS, REG_L2_UNCHECKED,
+                                  REG_L1_UNCHECKED};
+    logic [15:0] unmapped [7] = '{16'h000C, 16'h0034, 16'h0002, 16'h0005, 16'h0104,
                                   16'h8004, 16'hFFFC};
     logic [31:0] rdata;
     logic        completed;
@@ -1594,6 +1650,7 @@
         $display("cycle %0d: ID, CONTROL and STATUS during the scrub", cycle);
         expect_register(REG_STATUS, 32'h2);
         expect_register(REG_ID, ID_VALUE);
+        expect_l1_unchecked(32'd0);
       end
     join
     wait_scrub();
@@ -1627,6 +1684,7 @@
     if (rdata !== 32'h1234_5678)
       fail("a write did not return the register's old value");
     expect_register(REG_L2_DROPS, 32'h0);
+    exercise_l1_unchecked();
 
     // every counter written while it counts, and read back
     $display("cycle %0d: counters written while they count", cycle);
@@ -1654,6 +1712,95 @@
     read_all_registers();
   endtask
 
+  // L1_UNCHECKED in mid-traffic, against a write, with level 1 off and across resets
+  task automatic exercise_l1_unchecked();
+    logic [31:0] base;
+    logic [31:0] value;
+    longint      accepted;
+    longint      first, last;
+
+    // a burst of copy-A writes under the sequential stream, read while it runs
+    $display("cycle %0d: L1_UNCHECKED during a burst of level-1 allocations", cycle);
+    check_l1_unchecked(base);
+    l1_lost_at.delete();
+    record_l1_lost = 1'b1;
+    accepted = count_updates;
+    send_allocations(160, 42'h1550_0000);
+    wait_accepted(accepted + 10);
+    check_l1_unchecked(value);
+    check_l1_unchecked(value);
+    wait_updates();
+    tick(10);
+    check_l1_unchecked(value);
+    $display("cycle %0d: %0d pairs lost their copy-A read", cycle, l1_lost_at.size());
+    if (l1_lost_at.size() < 100 || value - base != 32'(l1_lost_at.size()))
+      fail($sformatf("L1_UNCHECKED moved by %0d, the stream had %0d unchecked pairs",
+                     value - base, l1_lost_at.size()));
+
+    // a write while the counter moves every cycle
+    // The core performs the access somewhere between the request and the acknowledge,
+    // so the bench checks that every cycle in that span has an increment due.
+    $display("cycle %0d: L1_UNCHECKED written while it counts", cycle);
+    l1_lost_at.delete();
+    accepted = count_updates;
+    send_allocations(160, 42'h1560_0000);
+    wait_accepted(accepted + 10);
+    reg_write(REG_L1_UNCHECKED, 32'hFFFF_FFC0);
+    first = request_cycle + 1;
+    last = ack_rise_cycle - 1;
+    $display("cycle %0d: write performed between cycles %0d and %0d", cycle, first, last);
+    if (l1_lost_within(first, last) != last - first + 1)
+      fail($sformatf("cycles %0d to %0d of the L1_UNCHECKED write are not all counting",
+                     first, last));
+    check_l1_unchecked(value);
+    wait_updates();
+    tick(10);
+    check_l1_unchecked(value);
+    $display("cycle %0d: L1_UNCHECKED reads %08h", cycle, value);
+    if (value - 32'hFFFF_FFC0 < 32'(l1_lost_within(last + 1, cycle)) ||
+        value - 32'hFFFF_FFC0 > 32'(l1_lost_within(first + 1, cycle)))
+      fail($sformatf("L1_UNCHECKED reads %08h after the write", value));
+    record_l1_lost = 1'b0;
+
+    // no count with level 1 switched off
+    $display("cycle %0d: L1_UNCHECKED with CONTROL.L1_ENABLE clear", cycle);
+    reg_write(REG_CONTROL, 32'h6);
+    check_l1_unchecked(base);
+    accepted = count_updates;
+    send_allocations(60, 42'h1570_0000);
+    wait_accepted(accepted + 10);
+    check_l1_unchecked(value);
+    wait_updates();
+    tick(10);
+    expect_l1_unchecked(base);
+    reg_write(REG_CONTROL, 32'h7);
+
+    // kept by a register-port reset, cleared by a core reset
+    $display("cycle %0d: L1_UNCHECKED across both resets", cycle);
+    if (base == 0)
+      fail("L1_UNCHECKED is zero before the resets");
+    port_reset(MIN_PORT_RESET);
+    after_port_reset();
+    expect_l1_unchecked(base);
+    core_reset(MIN_CORE_RESET);
+    fork
+      first_redirect(at(42'hB8000, 0), 4'd6);
+      expect_l1_unchecked(32'd0);
+    join
+    wait_scrub();
+
+    // counting again from zero
+    l1_lost_at.delete();
+    record_l1_lost = 1'b1;
+    send_allocations(40, 42'h1580_0000);
+    wait_updates();
+    tick(10);
+    expect_l1_unchecked(32'(l1_lost_at.size()));
+    record_l1_lost = 1'b0;
+    if (l1_lost_at.size() == 0)
+      fail("no pair lost its copy-A read after the core reset");
+  endtask
+
   // each reset alone and together, at minimum length, in mid-traffic
   task automatic test_resets();
     logic [31:0] rdata;
diff -ruN a/tb/btb_tb_pkg.sv b/tb/btb_tb_pkg.sv
--- a/tb/btb_tb_pkg.sv
+++ b/tb/btb_tb_pkg.sv
@@ -82,6 +82,15 @@
     return m;
   endfunction
 
+  // the update writes copy A: an allocation, or an invalidate with a level-1 hit
+  function automatic logic writes_copy_a(logic [UP_W-1:0] word);
+    logic taken, mispredicted, l1_hit;
+    taken = word[UP_TAKEN];
+    mispredicted = word[UP_MISPREDICTED];
+    l1_hit = word[UP_L1_HIT];
+    return taken && (mispredicted || !l1_hit) || !taken && mispredicted && l1_hit;
+  endfunction
+
   function automatic branch_t branch(addr_t start, int slot, addr_t target, logic taken,
                                      logic mispredicted, logic block);
     branch_t b;
