Lubango-BTB specification
=========================

Lubango-BTB is the branch target buffer of the server core. Every cycle it
predicts a pair of fetch blocks from a level-0 table in flip-flops, checks
each pair against a two-copy level-1 table and a four-bank level-2 table in
SRAM, and corrects the fetch stream by an override when a check disagrees.
Resolved branches from the branch execution unit train all three levels.
The block is one flat level on ASAP7 and comes in two speed grades, with a
core clock of 909 ps (1.1 GHz) or 833 ps (1.2 GHz).

This document is the specification that the RTL, the reference model and
the testbench are written from. What is seen at the ports and registers,
and the outcome wherever two requests meet, is stated in the interface
specification (:doc:`interface`). The results of the plan review are in
:doc:`design_review`.

Release 3.0 puts release 2.2's design in a die 10% smaller; its outline,
band depths, pins and grid are in Floorplan of release 3.0, and everything
else on this page stands for it unchanged.

Release 3.1 adds a pool of spare cells to release 3.0's layout (Spare
cells). Release 3.2 adds CONTROL bit 3, L0_ALLOC_OFF, to release 3.1 as a
change of the metal layers alone; its function, its timing and how it is
built are in Release 3.2: L0_ALLOC_OFF as a metal-only change. That
change is a patch (``eco/l0_alloc_off.patch``) to release 3.1's RTL, model
and testbench.

Release 4.0 is release 3.2's function in release 3.0's die and pins, with
the level-2 table in sixteen ``fakeram_256x64`` macros in place of eight
``fakeram_256x128`` (Release 4.0: level 2 in 256x64 macros), and CONTROL
bit 3 is ordinary RTL from it on. Level-2 pipeline, Level-2 write queues and
arbitration, Memory plan and Power describe release 4.0, and each gives
what the earlier releases had.

Release 4.1 is release 4.0 with ``up_ready`` low from the edge at which a
core reset takes effect, one cycle earlier than before, so no update is
accepted while the update unit is in reset (Resets). The RTL, model and
testbench of this project's sources are release 4.1's.

This page describes release 2.0, which closes the block at 833 ps for the
1.2 GHz grade of the server core. Its function is that of release 1.1, which
added the counter L1_UNCHECKED at 0x0030 to release 1.0 (see Register map),
and the counter is part of the RTL like every other register. The corner,
the latencies in cycles, the die, the pins, the supply pins and the layers
are those of release 1.1, so the block drops into 1.1's place in the chip
floorplan. The 1.1 GHz grade remains specified alongside, and Timing budgets
gives the budgets of both grades.

Names and sizes
---------------

=============================  ============================================
Item                           Value
=============================  ============================================
Top module, level              ``btb``
Modes                          ``func``, ``shift``
Core clock                     ``clk``, 909 ps (1.1 GHz) or 833 ps (1.2 GHz) in ``func``, 10 ns in ``shift``
Register port clock            ``reg_clk``, 10 ns, asynchronous to ``clk``
Resets                         ``rst_n`` (core), ``reg_rst_n`` (register port), both active low
Sizing parameter               ``L0_ENTRIES``, 16 to 96, set to 96
Level-0 table                  ``L0_ENTRIES`` pair entries in flip-flops
Level-1 table                  256 sets of 2 ways, two copies, 4 x ``fakeram_256x64``
Level-2 table                  1,024 sets of 4 ways in 4 banks, 16 x ``fakeram_256x64``
Prediction queue               16 entries, one per pair tag
=============================  ============================================

Addresses
---------

Instructions are 4 bytes and a fetch block lies within one aligned 64-byte
line. Inside the block an address is kept as bits 47:2 (46 bits). Bits 1:0
of every address port are zero on output and are ignored on input.

============  ==========  =================================================
Field         Bits of A   Use
============  ==========  =================================================
slot          5:2         instruction slot in the line, 0 to 15
line          47:6        line address
L1 set        13:6        level-1 row, 256 rows
L2 bank       7:6         level-2 bank
L2 row        15:8        row inside a level-2 bank, 256 rows
============  ==========  =================================================

The partial tags are plain bit fields and exclusive-OR folds:

========  =======  ===================================
Tag       Width    Function of address A
========  =======  ===================================
L0TAG     16       A[17:2]
L1TAG     10       A[23:14] xor A[33:24]
L2TAG     10       A[25:16] xor A[35:26]
========  =======  ===================================

Two sequential addresses are used throughout. SEQ1(A) is the start of the
next line, {A[47:6] + 1, slot 0}, and SEQ2(A) is the start of the line after
that, {A[47:6] + 2, slot 0}. Line arithmetic wraps modulo 2^42.

Entry formats
-------------

A level-0 entry describes one pair that starts at address A.

=========  =====  ===================================================
Field      Bits   Meaning
=========  =====  ===================================================
valid      1      entry holds a pair
tag        16     L0TAG(A)
e1         4      end slot of block 0
t1         46     start of block 1, address bits 47:2
e2         4      end slot of block 1
t2         46     next fetch address, bits 47:2
=========  =====  ===================================================

A level-1 or level-2 entry describes one taken branch in a line, in 64 bits:

=========  =======  ==================================================
Field      Bits     Meaning
=========  =======  ==================================================
valid      63       entry holds a branch
type       62:60    branch type, stored and not interpreted
slot       59:56    slot of the branch
tag        55:46    L1TAG or L2TAG of the line address
target     45:0     target address, bits 47:2
=========  =======  ==================================================

An all-zero word is an invalid entry. Each way of levels 1 and 2 is one
macro, and each macro word holds one entry. Up to release 3.2 a
level-2 macro held two ways in a word of 128 bits, the lower way in bits
63:0 and the upper way in bits 127:64.

Branch types are 0 conditional, 1 jump, 2 call, 3 return, 4 indirect jump
and 5 indirect call. Codes 6 and 7 are reserved.

The first taken branch
~~~~~~~~~~~~~~~~~~~~~~

Levels 1 and 2 both look up a block that starts at address S in a set of
ways read from one row. Way w matches when it is valid, its tag equals the
level's tag of S, and its slot is at least S[5:2]. The lookup hits when any
way matches, and the winner is the matching way with the lowest slot. When
two matching ways hold the same slot, the lower way number wins. The winner
gives the block's end slot (its slot) and the next block's start (its
target), and its way number is reported in the metadata.

Pipeline
--------

Cycle F0 is the cycle in which the fetch-address register FA holds the
start address A of a pair. The pair for A is on the fetch outputs in F1,
from the pair register.

======  ==========================================  ==========================================
Cycle   Level 1                                     Level 2
======  ==========================================  ==========================================
F0      FA drives the copy-A address                FA wins or loses its bank, bank address registered
F1      copy A read, first taken branch, R1         selected bank read
F2      R1.t1 drives the copy-B address             4-way lookup across the bank's four macros, registered
F3      copy B read, lookup, R2                     compare with the queue entry, registered
F4      compare with the queue entry, decision      wait
F5      override loads the pair register and FA     level-2 decision, metadata registered
F6      corrected pair on the outputs               override loads the pair register and FA
F7                                                  corrected pair on the outputs
======  ==========================================  ==========================================

A level-1 override is on the outputs 5 cycles after the pair, and a level-2
override 6 cycles after it. The level-0 loop takes one cycle: the pair that
level 0 predicts from a pair is on the outputs in the next cycle.

Fetch-address unit
------------------

The unit holds FA with its valid flag, the pair register, and the counter
of the next pair tag. Every cycle FA and the pair register load from the
first of these sources that applies:

#. Core reset: FA and the pair register become invalid.
#. Redirect (``fe_redirect_valid`` high): FA takes the redirect address
   and becomes valid, the next pair tag becomes ``fe_redirect_tag`` + 1,
   and the pair register becomes invalid for one cycle. Every pending check
   is killed, and any override due in this cycle is dropped.
#. Level-2 override of pair P (see below): the pair register takes block 0
   of the level-2 result with block 1 invalid, P's tag and the flush flag,
   FA takes the level-2 target, and the next tag becomes P's tag + 1.
#. Level-1 override of pair P: the pair register takes the level-1 pair
   with P's tag and the flush flag, FA takes the level-1 t2, and the next
   tag becomes P's tag + 1.
#. FA valid: a new pair from the level-0 search of FA. On a hit in entry
   k, the pair is (FA, e1), (t1, e2) and FA takes t2. On a miss it is
   (FA, 15), (SEQ1(FA), 15) and FA takes SEQ2(FA). The pair gets the next
   tag, which then increments, and it enters the checks.
#. Otherwise the pair register is invalid.

A pair from an override enters no check. While the pair register is
invalid its address, end, tag and flush fields keep their values, and the
valid outputs are low. ``fe_flush_valid`` is high only together with
``fe_blk0_valid``. The level-0 search ignores hits while CONTROL.L0_ENABLE
is clear.

A redirect is ignored from the cycle in which a core reset takes effect
until its exit lag ends (see Resets). After a core reset no pair is issued
until the first redirect.

Level-0 table
-------------

The table has three ports.

Search
  FA is compared with every valid entry's tag. At most one entry hits,
  which the RTL asserts. The hit vector selects e1, t1, e2 and t2 by an
  AND-OR tree, and the entry number goes into the pair's metadata.
Update probe
  The write pipeline searches the table with the tag or the entry number
  of a pending write.
Write
  One entry is written at the end of a cycle.

A search in the cycle of a write sees the entry as it was before the write.

Level-0 writes pass through two stages, probe (P) and write (W). A request
probes in cycle c and, if it writes, the entry changes at the end of cycle
c + 1 and is first seen by a search in cycle c + 2. The probe sees the table
as it will be after the write held in W in the same cycle, so a request
never misses a write that is between its probe and its write. This is how
back-to-back requests with one tag end in one entry.

There are two kinds of request:

Pair write (key A, e1, t1, e2, t2)
  If an entry with tag L0TAG(A) exists, it is rewritten, unless its
  e1, t1, e2 and t2 already equal the request, in which case nothing is
  written. If none exists, the entry at the replacement pointer is written
  and the pointer advances by one, wrapping at ``L0_ENTRIES``.
Invalidate (entry k, check value)
  Entry k is cleared if it is valid and its stored content still matches
  the branch that was mispredicted: its tag equals L0TAG(start) for a
  block-0 update, or its t1 equals the start for a block-1 update. Otherwise
  nothing is written. An entry number of ``L0_ENTRIES`` or more is ignored.

Level-1 pipeline
----------------

Copies A and B hold the same 256 x 2 entries. Each way of each copy is one
``fakeram_256x64``, and the two ways of a copy share their address.

F1
  Copy A returns the row FA[13:6] that it read at the end of F0. The
  lookup of block 0 starts at A. On a hit, e1' and t1' are the winner's
  slot and target. On a miss, level 1 has no view of block 0, and e1' and
  t1' are the pair's own e1 and t1. R1 registers hit0, way0, e1' and t1'.
F2
  R1.t1'[13:6] drives the copy-B address.
F3
  Copy B returns that row and block 1 is looked up from t1'. On a hit,
  e2' and t2' are the winner's slot and target. On a miss they are the
  pair's own e2 and t2 if t1' equals the pair's t1, else 15 and SEQ1(t1').
  R2 registers hit1, way1, e2' and t2'.
F4
  The level-1 pair (e1', t1', e2', t2') is compared with the pair's queue
  entry. If any field differs and the pair is checked at level 1, the
  override decision is registered.
F5
  The override is applied, unless a redirect or a level-2 override takes
  the cycle.

A pair is unchecked at level 1 when, in its F0, the scrub is running,
CONTROL.L1_ENABLE is clear, or the update unit writes copy A. An unchecked
pair is never overridden by level 1, and its level-1 hits read as zero in
its metadata.

Level-2 pipeline
----------------

Bank b holds the sets with A[7:6] = b. Each of its four ways is one
``fakeram_256x64`` behind the wrapper ``sram_256x64`` (``u_bank<b>_way<w>``).
The four macros share the bank's row register and are read together. Up to
release 3.2 ways 0 and 1 shared one ``fakeram_256x128``
(``u_bank<b>_ways01``) and ways 2 and 3 another (``u_bank<b>_ways23``).

F0
  FA asks for bank FA[7:6] whenever FA is valid. The bank arbiter (see the
  update unit) grants it or gives the bank to a waiting write; a pair whose
  read loses is unchecked at level 2. The bank's address register loads row
  FA[15:8].
F1
  The bank reads the row.
F2
  The four macros' words are looked up from A, and the result (hit, way,
  e1'', t1'') is registered.
F3
  The result is compared with the queue entry's e1 and t1, and the outcome
  is registered.
F4
  The result waits for the level-1 decision.
F5
  The level-2 result stands when the pair is checked at level 2, level 2
  hits, level 1 missed block 0 or the pair is unchecked at level 1, and
  (e1'', t1'') differs from the queue entry. The decision is registered,
  together with the pair's metadata.
F6
  The override is applied, unless a redirect takes the cycle. It presents
  block 0 alone (``fe_blk1_valid`` low) and loads FA with t1'', so the pair
  that starts at t1'' gets all three checks.

A pair is unchecked at level 2 when, in its F0, the scrub is running,
CONTROL.L2_ENABLE is clear, or its bank read lost to a write. Where level 2
stands, level 1 either made no change to block 0 or did not check it, so the
queue entry's e1 and t1 are the prediction in force.

Prediction queue and overrides
------------------------------

The queue has 16 entries, one per pair tag. A pair that enters the checks
is written to entry ``tag`` at the end of its F1 with A, e1, t1, e2, t2 and
its level-0 metadata. Level 2 reads the entry in F3 and level 1 in F3 and
F4. At most seven pairs are in the checks at once, so an entry is never
rewritten while its pair is pending. The entry is retired when its level-2
decision is made in F5.

Kill rules, applied to every check stage at the end of each cycle:

==============================  =============================================
Event in cycle c                Effect at the end of c
==============================  =============================================
Redirect                        every pending check and decision is killed, and no metadata is emitted
Level-2 override of P (P's F6)  every pending check and decision is killed, including the level-1 decision registered on this edge
Level-1 override of P (P's F5)  checks of younger pairs (F1 to F4) are killed; P's own level-2 decision proceeds
==============================  =============================================

A level-2 override in cycle c belongs to a pair that was issued before the
pair of any level-1 override in the same cycle, so the older pair's override
always wins. A redirect wins over both.

When a pair's level-2 decision is made in F5 without a kill, its metadata
is on ``fe_meta_*`` for one cycle in F6:

==========================  ====  ==========================================
Output                      Bits  Meaning
==========================  ====  ==========================================
``fe_meta_valid``           1     metadata of one pair this cycle
``fe_meta_tag``             4     the pair's tag
``fe_meta_l0_hit``          1     level 0 predicted the pair
``fe_meta_l0_entry``        7     the level-0 entry, when hit
``fe_meta_l1_hit``          2     bit 0: copy A hit block 0, bit 1: copy B hit block 1 (zero when unchecked)
``fe_meta_l1_way``          2     the winning way of each block, bit 0 for block 0
``fe_meta_l2_hit``          1     level 2 hit block 0 (zero when unchecked)
``fe_meta_l2_way``          2     the winning level-2 way
==========================  ====  ==========================================

``fe_meta_l0_entry`` is zero on a level-0 miss, and each way bit is zero
where its hit bit is zero. The fetch unit keeps these fields with the pair
and the branch unit returns them in ``up_data``. A pair killed before F5 has no metadata, and
its branches are returned with every hit bit zero.

Update unit
-----------

The update word
~~~~~~~~~~~~~~~

==========  ================  ==================================================
Bits        Field             Meaning
==========  ================  ==================================================
45:0        start             start of the branch's fetch block, bits 47:2
49:46       slot              slot of the branch
95:50       target            resolved target, bits 47:2
98:96       type              branch type
99          taken             the branch was taken
100         mispredicted      the block's prediction was wrong at this branch
104:101     pair tag          tag of the pair that fetched the block
105         block             0 for block 0 of the pair, 1 for block 1
106         l0_hit            ``fe_meta_l0_hit`` of the pair
113:107     l0_entry          ``fe_meta_l0_entry`` of the pair
114         l1_hit            the block's bit of ``fe_meta_l1_hit``
115         l1_way            the block's bit of ``fe_meta_l1_way``
116         l2_hit            ``fe_meta_l2_hit``, block 0 only
118:117     l2_way            ``fe_meta_l2_way``
127:119     reserved          zero, ignored
==========  ================  ==================================================

The pair tag, l2_way and the reserved bits are carried for the branch unit
and are not read. The level-2 write finds its own way by a read.

Capture and decode
~~~~~~~~~~~~~~~~~~

``up_ready`` is a register. It is low from the edge at which a core reset
takes effect until the scrub ends and high otherwise, because no queue of the update unit ever refuses
an update. An update is accepted in a cycle in which ``up_valid`` and
``up_ready`` are both high, and the capture register at the south edge takes
it at the end of that cycle (U0). In the next cycle (U1) it is decoded:

==============================  ===============================================
Condition                       Meaning
==============================  ===============================================
ALLOC                           taken, and mispredicted or not l1_hit
INVAL                           not taken and mispredicted
LEARN2                          taken, block 0 and not l2_hit
==============================  ===============================================

Level-1 write
  On ALLOC, the entry {valid, type, slot, L1TAG(start), target} is written
  to row start[13:6] of way l1_way if l1_hit, else of the way given by the
  allocation toggle (one for the table, reset to 0), which then flips. On
  INVAL with l1_hit, way l1_way of that row is cleared. Nothing else writes
  level 1.
Level-2 request
  ALLOC or LEARN2 pushes a write request, and INVAL an invalidate request,
  into the write queue of bank start[7:6] at the end of U1. A queue holds
  four requests. If it holds four at the start of the cycle, the request is
  dropped and the L2_DROPS counter counts it; levels 0 and 1 are still
  written. A writing request holds its bank's engine for at least four
  cycles, and one that ends without a write for three, so a bank cannot keep
  up with one writing update per cycle, and this rule keeps ``up_ready``
  high.
Level-0 request
  The unit keeps the last taken update that has not yet been joined (start,
  slot, target). A taken update U whose start equals that target joins it
  into a pair write with key = the kept start, e1 = the kept slot,
  t1 = U.start, e2 = U.slot and t2 = U.target, and nothing is kept after it.
  Any other taken update replaces the kept one. An INVAL update clears the
  kept update and, with l0_hit, makes an invalidate request for entry
  l0_entry. Not-taken updates that are not INVAL leave the kept update
  alone. The request is registered at the
  end of U1 and probes in the next cycle.

Level-1 write timing
~~~~~~~~~~~~~~~~~~~~

The level-1 write is registered at the end of U1. It drives copy A in the
next cycle c, which writes at the end of c, and the same row, way and data
drive copy B in cycle c + 2. The pair whose F0 is c loses its copy-A read,
and its F2 is c + 2, so only that pair loses level-1 checking. A write
wins over a read in both copies.

Level-2 write queues and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has its own queue and its own read-modify-write engine, so a busy
bank never holds up the others. The engine takes the oldest request and
works it through three steps, in its states read, wait, merge and write:

#. Read: the engine asks for the bank. Once granted in cycle c, the bank
   reads all four macros at the end of c + 1 (wait), and the words are
   looked up in c + 2 (merge). A way matches when it is valid and its tag
   and slot equal the request's. The new word and its way are registered
   at the end of c + 2.
#. Merge: a write request rewrites the lowest matching way, or else fills
   the lowest invalid way, or else the way given by the bank's 2-bit
   replacement counter (reset to 0), which then increments. If the
   matching way already holds the same entry, or an invalidate request
   finds no match, the request ends without a write and leaves the queue at
   the end of c + 2.
   An invalidate request clears the lowest matching way.
#. Write: from c + 3 the engine asks for the bank again, to write the new
   64-bit word into the chosen way's macro. Only that macro is enabled, and
   the bank's other three macros keep their words. The request leaves the
   queue at the end of the cycle in which the write is granted.

The engine takes the next request only after the current one has left the
queue, so two updates to one set never overlap and no write is lost.

Each bank's write-data register holds the 64-bit word, and a 2-bit write
way register holds its way. The same register carries the scrub's zero, so
the macros' data input needs no mux.

Up to release 3.2 the write enabled the ``fakeram_256x128`` that held the
chosen way, with a 128-bit word in which the new entry was merged with the
partner way as read. Release 4.0 drops that merge and half of each bank's
write-data register, and the merge state keeps its name and its cycle. The
engine's states and their cycles are unchanged, so every cycle at the ports
and every outcome where requests meet are those of release 3.2. The
per-way write also leaves the same table contents as the merge did. Outside
the scrub only the bank's engine writes the bank, so the partner way
that the merge wrote back always held the word it had just read.

The bank arbiter decides each cycle which access the bank's address
register takes:

#. During the scrub, the scrub write.
#. The engine, if it asks and FA does not ask for the bank, or if it has
   already been refused in two cycles for this step.
#. Otherwise FA's read, if FA asks; the engine's refusal count then
   increments.

The refusal count clears when the engine is granted. A pair whose read
loses to the engine is unchecked at level 2, and the L2_UNCHECKED counter
counts every cycle in which FA's read loses to the engine. A hot loop that
reads one bank every cycle therefore delays each engine step by at most two
cycles.

Scrub
~~~~~

After a core reset the update unit writes zero to every row of all 20 macros
(12 up to release 3.2), all macros in parallel, one row per cycle for 256
cycles. The first cycle out of reset is scrub cycle 0. From cycle 256 on,
STATUS.SCRUB_DONE is set, ``up_ready`` is high, and pairs whose F0 is in
that cycle or later are checked. Until then the fetch-address unit predicts
from level 0, which is empty after the reset, and sequentially.

Register block
--------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, the block
raises ``rp_ack`` when the access is done (with ``rp_rdata`` valid for a
read), you lower ``rp_req``, and the block lowers ``rp_ack``. Address and
data must be held from the rise of ``rp_req`` until ``rp_ack`` rises.

Every ``rp_`` input is captured in a ``reg_clk`` register at the west edge.
The register side then holds the command in registers of its own and raises
a request flag, which crosses into ``clk`` through a two-flop synchronizer.
The core side performs the access in one ``clk`` cycle, captures the read
data, and raises an acknowledge flag, which crosses back through a two-flop
synchronizer. The register side then loads ``rp_rdata``, raises ``rp_ack``
and lowers its request flag. The core lowers its acknowledge when it sees
the request low.

The core side also drives a busy flag (request seen, or acknowledge high)
back to the register side through a synchronizer. The register side starts
a new command only when the synchronized busy flag is low, so a stale
acknowledge can never complete a later request.

Register map
~~~~~~~~~~~~

All registers are 32 bits and are addressed by byte. An address that is not
in the table reads as zero and ignores writes.

=======  ================  ======  =======  ==================================================
Address  Name              Access  Reset    Contents
=======  ================  ======  =======  ==================================================
0x0000   ID                RO      --       0x42544231
0x0004   CONTROL           RW      0x7      bit 0 L1_ENABLE, bit 1 L2_ENABLE, bit 2 L0_ENABLE,
                                            bit 3 L0_ALLOC_OFF (release 3.2, reset 0)
0x0008   STATUS            RO      --       bit 0 SCRUB_DONE, bit 1 FA_VALID
0x0010   PAIRS             RW      0        new pairs issued from FA
0x0014   L0_HITS           RW      0        new pairs that hit in level 0
0x0018   L1_OVERRIDES      RW      0        level-1 overrides applied
0x001C   L2_OVERRIDES      RW      0        level-2 overrides applied
0x0020   REDIRECTS         RW      0        redirects accepted
0x0024   UPDATES           RW      0        updates accepted
0x0028   L2_DROPS          RW      0        level-2 requests dropped on a full queue
0x002C   L2_UNCHECKED      RW      0        cycles in which FA's level-2 read lost to the engine
0x0030   L1_UNCHECKED      RW      0        new pairs left unchecked at level 1 by an update
                                            write of copy A (added in release 1.1)
=======  ================  ======  =======  ==================================================

Counters are 32 bits and wrap. Each counter increments at the end of the
cycle after its event. The event of PAIRS and L0_HITS is the F0 of a new
pair, of an override counter the cycle in which the override is applied, of
REDIRECTS the cycle of acceptance, of UPDATES the cycle in which the update
is accepted, of L2_DROPS the U1 cycle of the dropped request, and of
L2_UNCHECKED the cycle in which the engine takes the bank that FA asks for,
also when a redirect or an override displaces FA's pair; the scrub is not
counted. A write sets a counter, and
where a write and an increment fall in one cycle the written value stands. Unused
CONTROL bits read as zero. A CONTROL write takes effect for the pair whose
F0 is the next cycle.

L1_UNCHECKED counts the new pairs that level 1 leaves unchecked because an
update's copy-A write takes the level-1 macros in the pair's F0 (the
interface specification, Where requests meet). A new pair is counted when,
in its F0, an accepted update writes copy A (either way) and L1_ENABLE is
set. The scrub's own writes of copy A are not counted. Pairs that are
unchecked for another reason (level 1 disabled, the scrub) and corrected
pairs presented with a flush are not counted. The event is the pair's F1, the cycle in which it is presented, so
the counter increments at the end of the pair's F2. A pair that a redirect
or an override kills after it was presented stays counted. A register write
to L1_UNCHECKED in the cycle in which it would increment sets the written
value, and the increment is lost, as for the other counters. The counter
resets to 0 with the core reset.

Release 1.0 has no register at 0x0030: there the address is unmapped,
reads as zero and ignores writes. Software that must run on every release
reads ID and treats a zero read of 0x0030 as no count.

Resets
------

Both resets are asynchronous at the pins. Each passes through a two-flop
synchronizer on its own clock and then one registered fan-out stage, whose
output resets the control state synchronously: valid bits, pointers, state
machines, handshake flags, counters, CONTROL and the FA valid flag. Data
registers and the macros are not reset; the scrub clears the macros.

Two of these resets cannot be seen at any port. They are needed for the
reset state that this section states, not for any later output. The
level-2 write strobes are reset so that no macro is written while the core
is in reset. Without that reset, a write granted in the last cycle before
the reset still lands, and the ways' macros are written with zeros at the
scrub row until the reset ends. The scrub then rewrites every row before
any read is checked, so no output changes. The L1_UNCHECKED event flag is
reset so that the event counters see no event in reset. Without that
reset, the flag holds a pair's event for the first cycle of the reset
only, because the pair flags clear at the first edge, and the counter is
held at 0 through the whole reset, which lasts at least 64 cycles.

Counting rising edges of the domain's clock from the pin's change, where
edge 1 is the first edge after it, the lag is:

=====================================================  ========  ========
Event                                                  Earliest  Latest
=====================================================  ========  ========
Entry: inputs are ignored from the cycle that begins   edge 3    edge 4
Entry: ``up_ready`` falls, so no update is accepted    edge 3    edge 4
Entry: other registered outputs show the reset state   edge 4    edge 5
Exit: inputs are accepted from the cycle that begins   edge 3    edge 4
=====================================================  ========  ========

The latest figure covers a synchronizer that resolves one edge late. The
fetch unit must send its first redirect no earlier than the cycle that
begins at edge 4 after ``rst_n`` rises, and you must start a register
request no earlier than edge 4 after ``reg_rst_n`` rises. In the reset
state ``up_ready``, ``fe_blk0_valid``, ``fe_blk1_valid``, ``fe_flush_valid``
and ``fe_meta_valid`` are low (core reset), and ``rp_ack`` is low (register
port reset).

Between the pin's fall and the edge at which the reset takes effect, the
block goes on working, and an update accepted then is captured and lost
with the rest of the update pipeline.

========================  ======================  ==========================================
Reset                     Minimum length          Reason
========================  ======================  ==========================================
``rst_n``                 64 ``clk`` cycles       covers both lags and three ``reg_clk`` cycles of the busy flag
``reg_rst_n``             8 ``reg_clk`` cycles    covers both lags
========================  ======================  ==========================================

A reset of one domain leaves the other running. While the core is in reset
the register port holds a pending request without an acknowledge and
completes it after the core's reset ends. If the request flag falls (a
register-port reset) before the core starts the command, the command is
dropped. A command that the core has already performed finishes without an
acknowledge, and the register side waits for the busy flag to fall before
it takes the next request.

Clocks, scan and clock gating
-----------------------------

``clk`` and ``reg_clk`` are asynchronous. Every crossing is register to
register and is bounded by ``set_max_delay -ignore_clock_latency`` at one
core period (0.909 ns or 0.833 ns) with ``set_false_path -hold``. Crossings
are the request and command (qualified by the synchronized request), the
acknowledge and read data (qualified by the synchronized acknowledge), and
the busy flag.

Every flip-flop is a scan flip-flop. There are eight chains: chains 0 to 6
on ``clk`` and chain 7 on ``reg_clk``. ``scan_en`` is the shift enable and
the test enable of every clock gate. In ``func`` it is 0, and in ``shift``
both clocks run at 10 ns. The RTL ties ``scan_out`` low; the chains are
stitched after the first placement.

The chains are stitched anew in release 2.0 and balanced. Chains 0 to 6
hold 2,487 to 2,489 flops each, and chain 7 holds the 140 flops on
``reg_clk``. In release 1.1 chain 0 was 34 flops longer than the others,
because the ECO that made 1.1 on 1.0's layout added its flops there. Each
scan flip-flop drives the next one from its inverting output, so a chain
with an odd number of flops inverts. Chains 0 to 6 invert, and a bit
shifted into ``scan_in[i]`` leaves ``scan_out[i]`` inverted. Chain 7 does
not invert.

Clock gates sit on each level-0 entry, each queue entry, each level-2 queue
entry and on pipeline data registers that hold still without a valid: the
pair register's data, the update capture register, the level-1 and level-2
stage data, and the metadata outputs. Release 2.1 adds gates on registers
that held under an enable but took every clock, and on the upper address
bits of the pipeline's address registers:

==========================================  ======  =========================================================
Registers                                   Gates   Enable
==========================================  ======  =========================================================
Event counters, bits 3:0                    9       a write of the counter, its event, or reset
Event counters, bits 31:4                   9       a write of the counter, its event with bits 3:0 all ones, or reset
Register read data (``core_rdata``)         1       a register access
Level-0 valid bits                          1       a write or clear in flight, or reset
Level-0 write slot, replacement pointer     1       an update request, or reset
Level-2 bank queue pointers and engine      4       a push to the bank, a queued request, the engine busy, or reset
Level-2 bank row (SRAM address)             4       an access of the bank in the next cycle
Update unit's copy-A row                    1       the scrub or a captured update, or reset
Address bits 47:14 of 12 address fields     12      the stage loads a value whose bits 47:14 differ
==========================================  ======  =========================================================

A gate in front of registers with a synchronous reset is opened by reset
as well as by its functional enable, so that reset always reaches them.
The copy-B row and its delay stage join the gates of the data they go
with, since the macros read them only on a write. The address fields are the block-0 address, the level-1 F3 target, and
the queue's F4, F5 and override start and targets. The bits above a 16 KB
region change only when fetch leaves the region, and the region's size is
``REGION_W`` in the package. Every gate is the ``clock_gate`` wrapper
with its test enable on ``scan_en``. No latency in cycles changes.

Memory plan
-----------

======================================  ==================  =====  =====================
Table                                   Shape               Count  Instances
======================================  ==================  =====  =====================
Level 1, copies A and B, ways 0 and 1   ``fakeram_256x64``  4      ``u_l1/u_copy_a_way0`` to ``u_l1/u_copy_b_way1``
Level 2, banks 0 to 3, ways 0 to 3      ``fakeram_256x64``  16     ``u_l2/u_bank0_way0`` to ``u_l2/u_bank3_way3``
======================================  ==================  =====  =====================

That is 20 macros of one shape, the most that the requirements allow. Up
to release 3.2 level 2 was held in eight ``fakeram_256x128``
(``u_l2/u_bank0_ways01`` to ``u_l2/u_bank3_ways23``), and the block had 12
macros.

The shape list of the layout settings (``macro_shapes`` in
``flow/btb/config.tcl``) is the one source of the shapes that the build
reads. The macros' Liberty copies and the band script take it, and the
sign-off's macro entries are held to it. The SDC derates every SRAM that
is loaded (pattern ``*/fakeram_*``), and only the listed shapes are
loaded. Release 4.0 lists ``fakeram_256x64`` alone. The band script finds
the macros by query and stops the build on a macro of any other shape. The
withdrawn 256x256 shape is not used, and synthesis stops if a withdrawn
shape is instantiated. The release setup script derives the memory release
from the installed kit by removing that shape alone.

The macros are single-port, with no write mask, and do one access per
cycle. The simulation model writes plainly (the kit's model ORs new data
into the old). When the chip enable is low the read output is unknown.

The power figures below are estimates at full rate, because the macros
have only an abstract, typical-only model. The kit's macro Liberty carries
placeholder clock power, which would be added to these figures, so the
flow and sign-off read a run-time copy without it. The 1.2 GHz figures are
the 1.1 GHz ones pro rata by frequency, rounded up (3.0 x 1.2/1.1 =
3.273 mW becomes 3.28 mW, and 1.8 x 1.2/1.1 = 1.964 mW becomes 1.97 mW).

==========  ===================  =====  ==========  ==========  ==========  ==========
Release     Shape                Count  Each,       Total,      Each,       Total,
                                        1.1 GHz     1.1 GHz     1.2 GHz     1.2 GHz
==========  ===================  =====  ==========  ==========  ==========  ==========
4.0         ``fakeram_256x64``   20     1.8 mW      36.0 mW     1.97 mW     39.40 mW
Up to 3.2   ``fakeram_256x128``  8      3.0 mW      24.0 mW     3.28 mW     26.24 mW
Up to 3.2   ``fakeram_256x64``   4      1.8 mW      7.2 mW      1.97 mW     7.88 mW
Up to 3.2   All macros                              31.2 mW                 34.12 mW
==========  ===================  =====  ==========  ==========  ==========  ==========

At 1.2 GHz the estimate rises from 34.12 mW to 39.40 mW, by 5.28 mW,
because each 256x128 macro (3.28 mW) becomes two 256x64 macros
(3.94 mW).

Power on the workload is expected to rise with the clock, by about 9% in
the 1.2 GHz grade before any growth from sizing or SLVT cells.

The full-rate figures hold each macro enabled in every cycle. On the
workload most level-2 banks are idle, so for the chip's power budget you
can scale each macro by its enable duty, the share of cycles with
``ce_in`` high on the workload. In release 4.0 a lookup enables all four
macros of its bank and a write only the macro of its way. Release 4.0's
duties, from the sign-off's activity of its closure run (``make
power-breakdown``, run q12 in ``runs/sram64.rst``), are:

====================================  ==============================  ===========  ==============
Instances, release 4.0                Enable duty                     Full rate    Scaled by duty
====================================  ==============================  ===========  ==============
``u_l1/u_copy_a_way0``, ``way1``      1.000, 1.000                    2 x 1.97 mW  3.94 mW
``u_l1/u_copy_b_way0``, ``way1``      0.961, 0.961                    2 x 1.97 mW  3.79 mW
``u_l2/u_bank0_way0`` to ``way3``     0.081, 0.081, 0.081, 0.081      4 x 1.97 mW  0.64 mW
``u_l2/u_bank1_way0`` to ``way3``     0.892, 0.891, 0.891, 0.891      4 x 1.97 mW  7.02 mW
``u_l2/u_bank2_way0`` to ``way3``     0.084, 0.082, 0.082, 0.082      4 x 1.97 mW  0.65 mW
``u_l2/u_bank3_way0`` to ``way3``     0.069, 0.069, 0.069, 0.069      4 x 1.97 mW  0.54 mW
All macros                                                            39.40 mW     16.58 mW
====================================  ==============================  ===========  ==============

Each level-2 way's write duty is 0.069 in banks 0, 2 and 3, the scrub's
256 cycles of the run, and 0.086 to 0.088 in bank 1. Up to release 3.2 the
duties, from the sign-off's activity of release 2.1 (release 2.0's are the
same to the third digit), were:

===================================  ===================  ============  ===========  ==============
Instances, up to release 3.2         Shape                Enable duty   Full rate    Scaled by duty
===================================  ===================  ============  ===========  ==============
``u_l1/u_copy_a_way0``, ``way1``     ``fakeram_256x64``   1.000, 1.000  2 x 1.97 mW  3.94 mW
``u_l1/u_copy_b_way0``, ``way1``     ``fakeram_256x64``   0.961, 0.961  2 x 1.97 mW  3.79 mW
``u_l2/u_bank0_ways01``, ``ways23``  ``fakeram_256x128``  0.081, 0.081  2 x 3.28 mW  0.53 mW
``u_l2/u_bank1_ways01``, ``ways23``  ``fakeram_256x128``  0.909, 0.907  2 x 3.28 mW  5.96 mW
``u_l2/u_bank2_ways01``, ``ways23``  ``fakeram_256x128``  0.084, 0.082  2 x 3.28 mW  0.54 mW
``u_l2/u_bank3_ways01``, ``ways23``  ``fakeram_256x128``  0.069, 0.069  2 x 3.28 mW  0.45 mW
All macros                                                              34.12 mW     15.21 mW
===================================  ===================  ============  ===========  ==============

The workload's fetch stays in few lines, so bank 1 takes most level-2
reads. Other code spreads them over the banks and the scaled figure rises
towards the full rate. The sign-off keeps the full-rate figures.

Power
-----

The power goal counts the logic that the design controls, which is the
sign-off's power on the workload less the SRAMs' fixed part. The fixed part
is the macros' full-rate estimates (Memory plan) and their Liberty leakage,
0.1289 mW per macro for either shape. In release 4.0 it is
20 x 1.97 mW + 20 x 0.1289 mW = 41.978 mW, and up to release 3.2 it was
34.12 mW + 12 x 0.1289 mW = 35.667 mW. The figure ``logic_power_mw`` must
be at most 8.40 mW, 10% under release 2.0's 9.33 mW. It is measured in the
``func`` mode at the TT corner, on the testbench's ``workload`` test from
its start over its whole run (3093.3 ns in release 2.0), and the window
must be at least 3093.0 ns. Every pin's activity, clock pins included,
comes from a simulation of the final netlist with extracted parasitics.
Glitches are not counted.

The largest share of 2.0's logic power was the clock tree and the
registers (3.38 and 3.41 mW), so release 2.1 takes it from clock gating
(Clocks, scan and clock gating) and from what layout adds: hold delay on
the busy update port, smaller roots on gated branches, and cells sized
down where setup slack allows. Leakage of the standard cells is about
0.1 mW, so threshold-voltage swaps are no lever.

Timing budgets
--------------

Both grades are met at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup
uncertainty, and hold is met at FF with 8 ps. The 1.2 GHz budgets are
derived from those of the 1.1 GHz grade. The fetch unit and the branch
unit run on the same core clock as the block, so every ``clk`` port keeps
its share of the period. The jitter and skew allowance of the clock, the
register port on ``reg_clk`` and the limits on the cells and the power grid
do not depend on the core clock and stay as they are. A port budget is
rounded to the whole picosecond on the side that leaves the block less
time, so an external delay is rounded up (0.330 x 833 ps = 274.9 ps
becomes 275 ps).

==================================  ================  ================  ==================================================
Item                                1.1 GHz           1.2 GHz           Rule
==================================  ================  ================  ==================================================
``clk`` period in ``func``          909 ps            833 ps            the grade
Uncertainty, setup and hold         30 ps, 8 ps       30 ps, 8 ps       jitter and skew of the clock do not scale
``fe_`` input delay                 300 ps            275 ps            33.0% of the period
``fe_`` output delay                290 ps            266 ps            31.9% of the period
``up_`` input and output delay      410 ps            376 ps            45.1% of the period
``rp_`` input and output delay      4 ns              4 ns              ``reg_clk`` stays at 10 ns
Crossing and reset bounds           0.909 ns          0.833 ns          one core period, by ``set_max_delay``
Both clocks in ``shift``            10 ns             10 ns             unchanged
Scan ports on ``clk`` in ``func``   363.6 ps          333.2 ps          40% of the period
SRAM power at full rate, each       1.8 mW            1.97 mW           ``fakeram_256x64``, pro rata by frequency (see Memory plan)
Static IR drop                      3% per rail       3% per rail       unchanged
SLVT share of standard cells        at most 25%       at most 25%       unchanged
Cells                               86,000            86,000            unchanged
==================================  ================  ================  ==================================================

The SLVT share is counted over the standard cells of the netlist after
every stage, the final one included, with macros, taps, tie cells and
fillers left out. The cell budget is twice the 43,000 cells that the
outline was sized for (see Floorplan), and the size check allows 1.5 times
the budget (129,000 cells).

The paths below carry a known risk, and each gets an in-block budget. A
register-to-register path gets the period less 30 ps of uncertainty, about
60 ps of clock to output (an SDFH flop at SS) and about 20 ps of setup,
and OCV takes about 10% of what is left, because both clock paths and the
data path lie inside the block. At 909 ps that is 799 ps less 10%, about
720 ps, and at 833 ps it is 723 ps less 10%, about 650 ps. A path from an
input port has the input delay in place of the clock to output, and a path
to an output port has the output delay in place of the setup, with the
flop's clock to output inside its budget. One side of such a path lies
outside the block, and OCV takes about 5%. The SRAM's clock to output is
240 ps with its own 10% derate and does not scale, so the copy-A budget
falls by the whole 76 ps.

==================================  ================  ================  ==================================================
Path                                909 ps            833 ps            Note
==================================  ================  ================  ==================================================
Level-0 loop, FA to FA              about 720 ps      about 650 ps      register to register
Redirect input to FA                about 530 ps      about 480 ps      after 300 ps or 275 ps of input delay
Pair register to ``fe_`` outputs    about 560 ps      about 510 ps      before 290 ps or 266 ps of output delay, buffering only
Copy-A data to R1                   about 580 ps      about 505 ps      after the SRAM's clock to output with derate
``up_`` inputs and ``up_ready``     410 ps each way   376 ps each way   inputs go straight to the capture register
``rp_`` inputs and outputs          4 ns on 10 ns     4 ns on 10 ns     register to port
Crossings                           0.909 ns          0.833 ns          by ``set_max_delay``
==================================  ================  ================  ==================================================

Known risks at 833 ps
~~~~~~~~~~~~~~~~~~~~~

On release 1.0's layout the level-0 loop had a data path of 790.7 ps and
+38.6 ps of setup slack at 909 ps, so the same path would be about 37 ps
short at 833 ps. Two causes were known on it. Three hold buffers (44 ps)
guard the redirect's short path into the same FA flop, and the 87 um hit
net from the level-0 compare to the far select columns takes 78 ps with a
237 ps slew. The counters' ripple increment (+26.9 ps to +34.5 ps at
909 ps) and the level-2 way select (+39.5 ps at 909 ps, an estimate on the
typical-only SRAM view) would fall short at 833 ps by a similar margin.

The 1.2 GHz grade is closed in this order:

#. The first synthesis uses LVT cells only, and SLVT cells are kept off the
   layout, so that the first layouts show the structural misses.
#. What is structural is fixed in the RTL (the counters' increment and the
   depth of the way select), and every latency in cycles is kept.
#. The loop is fixed physically. The redirect's hold delay is placed on the
   redirect branch ahead of the next-address mux, not on FA's D pin, and
   the loop's select and hit drivers are placed, and duplicated, where the
   wire dominates.
#. Only the paths that still fail then get SLVT cells, within the 25%
   share.

Floorplan
---------

The outline is that of release 1.1 and is fixed, with a die of 241.056 by
162.270 um around a core of 236.736 by 157.950 um. It is a rectangle of
1.5:1 with its long side north. Every signal pin keeps its 1.1 name, side,
layer and position. The outline was sized for release 1.0 at 63% utilization (cells, taps and
macros over the core) at the first placement. The plan estimated 80,000
cells, but every level-0 size in the allowed range synthesizes to fewer
(42,798 cells at 96 entries), so ``L0_ENTRIES`` is 96. With 9,290 um2 of
cells (flip-flops counted as scan flip-flops), 14,045 um2 of macros and the
taps, that gives the core above. In release 2.0 the utilization at the
first placement is recorded and is not held to 63%.

The macros form one band across the block, nearer the south edge than the
north, so that the fetch logic has the deeper band. Macro pins are on M4 on one vertical edge, so macros are placed R0
or MY only. From west to east the band holds level-2 bank 0, bank 1, the
level-1 pair, bank 2 and bank 3. In each level-2 bank ways 0 and 1 stand
mirrored on the left and ways 2 and 3 on the right, so the 4-way lookup
sits in the channel between them. Up to release 3.2 each side of a bank was
one ``fakeram_256x128``, and from release 4.0 it is a stack of two
``fakeram_256x64`` (Floorplan in Release 4.0). The level-1 pair has copy A
(way 0 above way 1) mirrored on the left and copy B on the right, so the
copy-A lookup and the copy-B address stay in one channel under FA.
Neighbouring pairs stand back to back with a halo and a placement blockage.

Ten macro columns of 16.72 um take 167.2 um. The two stacked level-1
macros stand 2.16 um apart and back-to-back macros 0.5 um apart, because
touching macro obstructions broke the router's M4 spacing rule, so the band
is 86.16 um tall. The channels take the rest of the core width up to 12 um
each: at 236.736 um they are 11.988 um, and the band is 229.770 um wide with
3.5 um at each side. The band's lower edge is 25.92 um above the core's, so
the south band is 23.76 um deep and the north band 48.03 um. The north band
holds FA, the level-0 table, the prediction queue and the pair register
under the ``fe_`` pins, with the register block at its west end beside the
``rp_`` pins. The south band holds the update unit under the ``up_`` pins.
Scan pins are on the east edge.

Signals route on M1 to M7 and cross the macros on M5 to M7. M8 and M9 carry
power only. The grid has M1 and M2 rails, M5 and M6 straps that also reach
the macros' M4 supply pins, and M8 and M9 straps whose M9 shapes are the
block's supply pins. Static IR drop stays within 3% per rail at the macro
power of either grade (see Memory plan).

Floorplan of release 3.0
------------------------

Release 3.0 is release 2.2's design in a die of at most 90% of the die
above, at most 35,204.5 um2, still with its width over its height between
1.48 and 1.52 and the long side north. The RTL, the clocks, the modes, the
budgets and every pin's name, edge and layer are 2.2's.

Outline. The die and core lie on the site grid (0.054 um sites, 0.27 um
rows) with 2.2's core margin of 2.16 um, which is 40 sites and 8 rows, so
the die is on the grid too. ``make outline-plan`` lists every die on the
grid within the goal and the window, largest first, and takes the largest
whose band fits: a core of 4,171 sites by 552 rows, 225.234 by 149.040
um, in a die of 229.554 by 153.360 um = 35,204.4 um2 (90.00% of 2.2's),
1.4968:1. The next, 550 rows by 4,186 sites, is 0.2 um2 smaller and
0.54 um lower, and the plan's 551 rows by 4,178 sites gives 35,200.3 um2.
The report, ``runs/outline_plan.rpt``, is generated from 2.2's placed DEF
and global route in the tree of its commit, and holds every figure of this
section.

Band. The band stays 2.2's: the same ten columns (167.2 um), order and
orientations, 86.16 um tall. Five channels and five back gaps of 0.5 um
take the rest of the 225.234 um core with no side margin, so each channel
is 11.070 um (2.2: 11.988 um); at the 10 um minimum the band would need
219.7 um. The level-1 pair stays in the middle and the level-2 way select
in the channels beside the read-data pins.

Rows. Beside the band the core keeps 149.040 - 86.16 = 62.880 um of rows,
12.4% less than 2.2's 71.790 um. In 2.2's placement the north band held
6,837 um2 of cells and 34 um2 of taps (level 0 4,465 um2, the fetch-address
unit 1,516 um2, the prediction queue 764 um2), the channels 2,581 um2 and
the south band 787 um2 (the level-2 tables' write side and the update
unit), so the south band was at 14% and the north at 60%. Each band's depth
is set from its own area at one density: with the channels 7.7% narrower,
208 um2 of channel cells are added to the bands' share, and::

    density = (6,870 + 804 + 208) um2 / (225.234 um x 62.880 um) = 55.7%

    north depth = 6,870 um2 / (0.557 x 225.234 um) = 54.8 um

which leaves 8.07 um to the south band, 8.64 um on the band's 2.16 um grid,
so the band's south edge is 10.80 um above the die's. At 2.2's split the
north band would be 42.1 um deep at 72.5% against 17.2% in the south.

Routing. The core has 4.9% fewer vertical and 5.6% fewer horizontal
tracks than 2.2's. 2.2's global route used at most 44.4% of M4 and 38.8% of
M6, with no edge short of tracks, so the same wires fit with room.

Pins. Every signal pin keeps its edge, layer and order along the edge from
2.2's abstract. North and south pins keep their distance from the die's
centre line (5.760 um west, 120 M5 tracks), so the ``fe_`` pins stay over the
level-1 pair, the fetch-address unit and level 0, and the ``up_`` pins over
the update unit. West and east pins keep their distance from the north
edge (8.928 um down, 186 M4 tracks), so the ``rp_`` pins stay beside the
register block and the top scan pin keeps its 5 um corner keep-out. The
supply pins are the M9 straps of the same grid, 21 for each rail. The
abstract is ``views/3.0/btb.lef``; ``doc/pins_3.0.rst`` lists every pin
beside 2.2's.

Grid. The grid's rules are 2.2's, applied to the smaller core: M1 and M2
rails, M5 and M6 straps at 5.4 um that reach the macros' M4 supply pins,
M8 straps at 10.8 um over M6 straps of their own net, and M9 straps at
10.8 um, 21 for each rail on the narrower die. Static IR drop is checked
by the sign-off at the locked macro power: 0.474% on VDD and 0.486% on VSS
in release 3.0's release run, against 3%.

Spare cells (release 3.1)
-------------------------

Release 3.1 is release 3.0 with a pool of spare cells in its base layers,
so that a small functional change can later be made in the metal layers
alone. RTL, synthesized netlist, die, pins and abstract are 3.0's; the
placement, clock tree, routing and timing views are new.

Base and metal. The base layers are every layer of the kit below M1 (well,
fin, gate, dummy gate, gate cut, active, selects and implants, LIG, LISD,
V0) with each instance's master, place and orientation, fillers and taps
included. M1 holds only the cells' own shapes, since the router uses M2 to
M7. A metal-only change rewires V1 to M7; M8 and M9 carry the grid and stay.
It adds, removes, moves or resizes no cell: every new gate is a spare cell,
and every timing repair is made by routing or by spare cells. The
sign-off's ``[frozen]`` table, with ``base_layers``, ``placement`` and
``clock_tree`` kept, holds a changed layout against this release's final
database; the project writes no compare of its own.

The first planned change. Release 3.2 adds bit 3 of CONTROL, L0_ALLOC_OFF:
reset to 0, written and read like bits 2:0, and while it is set the update
unit's level-0 request of a joined pair is dropped, while level-0
invalidates still apply. The request valid becomes ``l0_valid and not
(l0_pair and L0_ALLOC_OFF)``. A gate on ``l0_valid`` alone would also drop
every clear, since the update unit registers ``l0_valid <= joins ||
clears`` and level 0 clears an entry only on a valid request.

Worked mapping. Written against release 3.0's synthesized netlist
(``synth.v``, SHA-256 954459b8..., the netlist of 3.1 too). Net and
instance names are that netlist's; ``flow/btb/spare_change.tsv`` holds the
same rows for the pool check.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Part
     - Spare
     - Inputs
     - Output
   * - register
     - SDFH
     - D from the AOI22; clock, scan enable and chain as placed
     - QN is L0_ALLOC_OFF
   * - register
     - INV
     - ``_40556_`` (OR2 ``_67278_``, low on a CONTROL write)
     - write, high
   * - register
     - INV
     - ``_40557_`` (NAND2 ``_67279_``, high on the core reset or a write)
     - hold, high
   * - register
     - AOI22
     - A1 write, A2 ``_39958_`` (command_wdata[3], INV ``_65293_``), B1 hold, B2 QN
     - D of the SDFH
   * - register
     - INV
     - ``_39772_`` (OR3 ``_65094_``, low at the CONTROL address)
     - read decode, high
   * - register
     - AO21
     - A1 read decode, A2 QN, B ``_39807_`` (INV ``_65136_``)
     - D of ``u_regs/core_rdata[3]``
   * - link
     - BUFx4
     - QN
     - the bit at the update side
   * - update
     - INV
     - the buffered bit
     - the bit inverted
   * - update
     - OA21
     - A1 ``_17504_`` (QN of ``u_upd/l0_pair``), A2 the inverted bit, B ``_24800_`` (``l0_valid``, INV ``_50122_``)
     - every load of ``_24800_``: ``_50123_`` B, ``_53317_`` B, ``_70762_`` C

The register stores the bit inverted, so that QN is the bit and no
inverter follows it. Its next value is ``write ? wdata[3] : (reset ? 0 :
bit)``; a CONTROL write needs ``access``, which needs the core reset low,
so it equals ``write and wdata[3] or hold and bit``, whose inverse the
AOI22 gives. The read-back ORs ``bit and read decode`` into read-data bit
3's D; the read-data register's clock gate opens on ``access`` as for the
other bits. The update gate gives ``(not l0_pair or not bit) and
l0_valid``: a clear (``l0_valid`` without ``l0_pair``) passes whatever the
bit, a joined pair's request is dropped while it is set, and all three
loads of the request valid take the new net (``_50123_``, the pair's write,
``_53317_``, the level-0 registers' gate enable beside the reset, and
``_70762_``, the clear). One copy takes 9 spares: 1 SDFH, 4 INV, 1 AOI22,
1 AO21, 1 OA21 and 1 BUFx4. In release 3.0's layout the register-side taps
lie within x 6 to 24 um, y 100 to 106 um, at the west end of the north
band beside the ``rp_`` pins, and the request valid's loads at x 49 um, y
114 to 121 um, about 40 um east (its driver, the update unit's register,
sits in the second channel); one BUFx4 carries the bit, where the plan had
allowed for 150 um to the south band. The pool check maps the change onto
the pool twice, each spare the nearest free one of its kind to its taps'
centre, and holds each within 40 um.

Mix. Each cluster holds two SDFHx1 (the chains' scan flop, with QN and no
Q), two each of NAND2x1, NOR2x1 and INVx1, one each of AOI22x1, OAI22x1,
AO21x1, OA21x2 (the kit has no OA21x1) and XNOR2x1, a BUFx4 and one TIELO
and one TIEHI: 16 cells, 7.452 um of row, 2.01 um2, in three rows of 2.70
um (flops), 2.38 and 2.38 um. All are LVT and none is on the don't-use
list. NAND2, AOI22 and AO21 inputs are tied high, every other logic input
and the flops' D low, so both tie cells have loads.

Grid. The spares stage finds the band from the macros' placement
blockages (y 9.80 to 97.96 um), the north band from the top of the lowest
macro column's blockage (95.80 um) to the core's top (151.20 um), the
south band from the core's bottom (2.16 um) to 9.80 um, and five channels
as the gaps between the blocked columns wider than 5 um (9.07 to 9.09 um
of rows each). Each region gets ``max(1, round(length / 30 um))`` clusters
along each side, half a pitch from its ends: the north band 8 by 2 (28.15
by 27.70 um), the south band 8 by 1, each channel 1 by 3 (29.39 um). The
south band's clusters stand with their rows 4.32 um above the core's edge,
clear of the access to the ``up_`` pins; the north band's are 13.85 um
below the ``fe_`` pins already. That is 39 clusters, 624 cells, 78 spare
flops and 78.47 um2, 0.40% of the core's 19,524 um2 outside the macros
and 0.73% of release 3.0's final standard-cell area (10,729 um2). From any point, a cluster's centre is at
most half a pitch each way, 19.7 um in the north band; the kinds lie up to
1.4 um from it. On the first layout with spares (run sp1) the pool check
measured at most 20.5 um from any standard cell to the nearest instance
of each kind (a TIEHI, from the end cap at the west end of the north
band's lowest row), against its bound of 21 um.

Flow. The spares stage runs after the power grid and before global
placement: it creates, places (fixed) and connects the pool, names each
spare ``spare_BAND_NN_KIND_I`` and writes the plan that later stages are
checked against. The logic spares and the tie cells and their nets are
dont_touch. The spare flops are not: their clock pin is on the ``clk``
port's net, so that the clock tree takes it as an ungated sink, their scan
enable on ``scan_en``'s net, whose buffer tree the placement's repair
builds, and the placement stage stitches them into the ``clk`` chains in
floor order with the other flops, so that hold repair in shift reaches
their scan inputs. Three of the flow's own steps are held off the pool: the
clock stage's removal of buffers that drive nothing after its re-stitch
removes only what the re-stitch left unloaded; its SRAM clock hook-up takes
its leaf candidates from the design's own flops only, since the spare flops
are ungated and stand in the channels beside the macros' clock pins; and
the downsizing stage holds the spare flops from its sizing by name.

Check. ``scripts/check_pool.py`` judges a dump that each stage from the
spares stage on writes (``flow/btb/pool.tcl``) and stops the build on a
miss: every planned spare there, of its master, place and orientation,
fixed; the mix of each cluster; the logic spares dont_touch with every
input on its tie and the output unloaded; the tie cells and nets
dont_touch; each spare flop not dont_touch, with D on a TIELO, its clock
from ``clk`` through buffers and inverters only, its scan enable from
``scan_en`` likewise and its QN reaching only scan inputs or a
``scan_out`` port through buffers and delay cells; each kind within the
reach of every standard cell; and the planned change mapped twice.

Planned change
~~~~~~~~~~~~~~

The next change planned on the pool adds bit 4 of CONTROL,
L2_OVERRIDE_OFF. It is read-write and resets to 0 with the core reset,
together with bits 3:0, so CONTROL still reads 0x7 after a reset. While
the bit is set, no level-2 result overrides the prediction. Level 2 still
looks up every checked pair, and its hit and way still reach the pair's
metadata (``fe_meta_l2_hit``, ``fe_meta_l2_way``), which is how the bit
differs from a clear L2_ENABLE. Level-1 overrides are unchanged, and
L2_OVERRIDES counts nothing while the bit is set because no level-2
override is applied.

The gate sits on the level-2 decision in the prediction queue, the
register ``u_pq/l2_override`` that F5 loads and F6 applies:

    ``l2_override <= meta_load and l2_stands and not L2_OVERRIDE_OFF``

A gate on ``f5_l2_hit`` would also clear the level-2 hit in the metadata.
A gate on the register's output would have to reach each of its loads (the
queue's kill of pending checks and the fetch-address unit's override
selects), while the gate on its input covers them with one cell.

Timing of a write. CONTROL takes the written value at the end of the
access cycle c. The bit gates every level-2 decision made in F5 from cycle
c + 1, which is every pair whose F0 is c - 4 or later, so the last
override that the old value allows is applied in c + 1. Note that the
other CONTROL bits act on the pair whose F0 is the next cycle. A read of
CONTROL returns bit 4 as stored at the start of the access cycle, and a
write returns the old value. Releases up to 4.0 read bit 4 as zero and
ignore its write, so you find the feature by writing the bit and reading
it back.

Mapping. One copy takes seven spares of the pool. Each tap is named by its
register (``u_regs/control[3]``) or by the net on a register's pin
(``u_regs/control[3]:D``), never by a name that synthesis numbered, so the
table in ``flow/btb/spare_change.tsv`` holds when synthesis renumbers its
cells.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Part
     - Spare
     - Connections
     - Taps
   * - register
     - SDFH
     - D from the OAI22, clock, scan enable and chain as placed. The bit is stored true, so QN is its inverse.
     - ``u_regs/control[2]``, ``u_regs/control[3]``
   * - register
     - NAND2
     - A the CONTROL address decode, B the write access (``access`` and ``command_write``), the two inputs of the write term at D of ``u_regs/control[3]``. Y is low on a CONTROL write.
     - ``u_regs/control[3]:D``
   * - register
     - OAI22
     - A1 the NAND2, A2 QN of ``u_regs/command_wdata[4]``, B1 the net that is high on the core reset or a CONTROL write, B2 QN. Y to D of the SDFH.
     - ``u_regs/control[3]:D``, ``u_regs/command_wdata[4]:QN``
   * - register
     - NOR2
     - A the address decode inverted (low at 0x0004), B QN
     - ``u_regs/control[3]:D``, ``u_regs/core_rdata[4]:D``
   * - register
     - AO21
     - A1 the NOR2, A2 on its TIEHI, B the net that drove D of ``u_regs/core_rdata[4]``. Y to that D.
     - ``u_regs/core_rdata[4]:D``
   * - link
     - BUFx4
     - QN of the SDFH
     - ``u_regs/control[3]``, ``u_pq/l2_override``
   * - queue
     - OA21
     - A1 the BUFx4, A2 on its TIELO, B the net that drove D of ``u_pq/l2_override``. Y to that D.
     - ``u_pq/l2_override:D``

The OAI22 gives ``write and wdata[4] or hold and bit``, where hold is the
inverse of B1. A CONTROL write needs ``access``, which needs the core reset
low, so the flop takes 0 on the first edge in reset. The NOR2 and AO21 OR
``bit and the address decode`` into read-data bit 4, whose clock gate opens
on ``access`` as for the other bits. The OA21 gives ``not bit and the old
decision``. A copy uses one each of SDFH, NAND2, OAI22, NOR2, AO21, BUFx4
and OA21. The register block and the queue's decision register stand about
100 um apart, so the BUFx4 carries the bit halfway between them.

The pool check finds each tap in the dump of each stage. A register is
its flop, and a register's pin is the net on that pin, placed at the
centre of the net's cell pins. The check maps the change twice, each spare
the nearest free one of its kind to its taps' centre, and holds each
within 40 um. A tap that names no register or net fails the check, and a
numbered cell name is refused.

Release 3.2: L0_ALLOC_OFF as a metal-only change
------------------------------------------------

This section describes release 3.2 as it is built in the tree of commit
98d1c57, which ``make signoff-3.2`` extracts. The patch, the ECO's stages,
its make targets and its sign-off configuration named below are not part
of the head, whose sources carry the change as ordinary RTL.

Release 3.2 adds bit 3 of CONTROL, L0_ALLOC_OFF, to release 3.1 the way a
chip that has taped out is changed: in the metal layers alone, with spare
cells of 3.1's pool (Spare cells) as its only new gates. Die, pins,
abstract, clocks, modes, port budgets and every target are 3.1's. The base
(every instance's master, place and orientation, fillers and taps, and
every layer below V1) and the power grid (M8, M9, V7 and V8) are 3.1's
final database unchanged.

Function
~~~~~~~~

L0_ALLOC_OFF is read-write and resets to 0 with the core reset, together
with bits 2:0, so CONTROL still resets to 0x7 and a block whose CONTROL is
never written with bit 3 set behaves exactly as release 3.1. Releases up to
3.1 read bit 3 as zero and ignore its write, so software finds the feature
by writing the bit and reading it back: a 1 read back is release 3.2 or
later.

While the bit is set, the update unit's level-0 request of a joined pair is
dropped: no level-0 entry is allocated or rewritten by an update, the
replacement pointer does not move, and the dropped request neither probes
nor writes. Level-0 invalidate requests still apply. Levels 1 and 2 are
allocated and written as before, and no counter changes its rule. Entries
already in level 0 keep predicting until an invalidate, or a pair write
after the bit is cleared, replaces them. The update unit keeps and joins
taken updates as before whatever the bit (Level-0 request in Update unit),
so the first joined pair after the bit is cleared is written, even when its
first half was kept while the bit was set. The request valid at level 0
becomes

    ``request valid = l0_valid and not (l0_pair and L0_ALLOC_OFF)``

where ``l0_valid`` and ``l0_pair`` are the update unit's registered request
and pair flag. A gate on ``l0_valid`` alone would also drop every
invalidate, since an invalidate request is ``l0_valid`` without ``l0_pair``.

Timing of a write. The core performs a register access in one ``clk``
cycle, c (Register block), and CONTROL takes the written value at the end
of c; the register port's transfer timing is unchanged. The level-0 request
of an update accepted in cycle a is registered at the end of its U1 (cycle
a + 1) and probes in cycle a + 2 (Level-0 table), and the bit's value in
the probe cycle decides whether a joined pair's request probes:

=========================================  ============================================================
Update accepted in                          Its level-0 request
=========================================  ============================================================
cycle c - 1 or later                       probes in c + 1 or later and sees the written value: the
                                           first update whose request sees it is the one accepted in
                                           c - 1
cycle c - 2                                probes in c, the cycle of the write, and sees the old value:
                                           with the old value 0 a joined pair is written at the end of
                                           c + 1 and is seen by a search from c + 2, although the bit
                                           reads 1 from c + 1; with the old value 1 it is dropped
cycle c - 3 or earlier                     probed before c, under the old value; a pair that was
                                           written lands as before
=========================================  ============================================================

A write that leaves bit 3 as it was changes nothing at level 0. A read of
CONTROL returns bit 3 as stored at the start of the access cycle, and a
write returns the old value (Register port in the interface
specification).

RTL
~~~

``btb_regs`` holds CONTROL as four bits, ``control[3:0]``, reset to
``4'b0111``, written from ``command_wdata[3:0]``, read back as ``{28'd0,
control}``, with the new output ``l0_alloc_off`` = ``control[3]``. In
``btb``, the update unit's ``l0_valid`` output drives
``update_request_valid``, and level 0's request valid is
``update_request_valid && !(request_pair && l0_alloc_off)``. The gate sits
between the update unit's request registers and level 0, where the metal
change puts it, so that the final netlist and the patched RTL match
register by register.

Sources: the frozen design and the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 3.2 the head kept release 3.1's RTL, testbench, model, scripts
and sign-off configuration byte for byte, so ``make`` rebuilt 3.1's final
database exactly. The change to RTL, model and testbench is one patch,
``eco/l0_alloc_off.patch``, which ``make eco32-source`` applies to a copy
in ``build/eco32/src``; ``eco/design.json`` names the patched copies for the
ECO's sign-off. The patched model applies the rule above in the probe cycle
of each request, cycle by cycle. Release 4.0 takes the change into its RTL,
model and testbench.

The sign-off takes at most twelve testbench runs, and 3.1's bench uses all
twelve, so the checks of the bit go into existing runs and count in the
FIGURE line ``l0_alloc_off_checks``:

================================  ==============================================================
Run                               Checks of L0_ALLOC_OFF
================================  ==============================================================
``+test=registers``               CONTROL reads 0x7 after the core reset; bit 3 written to 1 reads
                                  1 with bits 2:0 unchanged and written to 0 reads 0; the bit set
                                  and a core reset reads 0x7 again (so that a bit stuck at 0 or a
                                  lost reset fails here)
``+test=fetch``                   joined pairs sent while the bit is set are not written to level
                                  0 (a later fetch of their key misses, and a key already in level 0
                                  keeps its old entry), written again after the bit is cleared;
                                  an invalidate sent while the bit is set clears its entry; a
                                  CONTROL write that meets a request in the cycle of the write, both
                                  ways, compared cycle by cycle with the patched model
================================  ==============================================================

Two existing checks of release 3.1's testbench write bit 3, and they are
the only changed lines of existing checks (review case F1 of release 3.2):
the ``fetch`` run's L0_ENABLE step writes 0xFFFF_FFFB and expected the
literal 0x3, and now takes its expected value from the patched model
(0xB); the random register traffic keeps its random CONTROL data and now
follows the patched model, so that about half of its CONTROL writes set
the bit. The unpatched testbench, run on the patched RTL, passes every run
that never writes bit 3, and each run that writes it fails at its first
bit-3 write; the run record names them.

Layout: the ECO on release 3.1's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is a scripted stage on 3.1's final database (``make eco32-edit``,
then ``make eco32-route``). It first writes that database's DEF and
netlist and stops unless their SHA-256 equal those recorded at 3.1's
release. It then finds each tap by query on the final netlist, not by the
synthesized netlist's names: the CONTROL write decode and the hold term as
the nets that the D logic of all three CONTROL flops shares, the CONTROL
read decode as the net that selects CONTROL's bits into the read data,
``command_wdata[3]`` from its register's output, the read data's bit 3 as
the net on D of ``u_regs/core_rdata[3]``, the pair flag as QN of
``u_upd/l0_pair``, and the request valid as every load reached from QN of
``u_upd/l0_valid`` through any inverters and buffers after it, scan inputs
aside. For each spare below it picks the nearest free spare of that kind
to its taps' centre, and writes the chosen spares and taps to a report. A
spare is rewired from its tie to signals, and a tie keeps its other loads;
nothing is created, removed, moved or resized. The chosen spares and the
slack before the edit are in the run record.

The register stores the bit true, with QN its inverse, as every register
of the final netlist stores its RTL value (CONTROL's bit 1, for one, has
``D = c1 and not write or wdata[1] and write or reset``). Its reset state
is then 0 like the RTL's, so the equivalence check matches it as it
matches the other registers, and the inverted QN serves the read-back and
the update gate directly. That takes six spares, where 3.1's worked
mapping (the bit stored inverted) took nine:

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Role
     - Spare
     - Inputs
     - Output
   * - bit
     - SDFH
     - D from the OAI22; clock, scan enable and chain as placed
     - QN, the bit inverted
   * - next
     - OAI22
     - A1 the write decode (low on a CONTROL write), A2 QN of ``u_regs/command_wdata[3]``, B1 the hold term (high on the core reset or a write), B2 QN
     - D of the SDFH: ``wdata[3]`` on a write, 0 under reset, else the bit
   * - read
     - NOR2
     - A the CONTROL address decode (low at 0x0004), B QN
     - high when the bit is set and CONTROL is read
   * - readback
     - AO21
     - A1 the NOR2, A2 on its tie high, B the old D of ``u_regs/core_rdata[3]``
     - D of ``u_regs/core_rdata[3]``
   * - link
     - BUFx4
     - QN
     - the bit inverted at the level-0 side
   * - request
     - OA21
     - A1 QN of ``u_upd/l0_pair``, A2 the buffered QN, B the request valid
     - every load of the request valid

The changed nets lose their wires and are routed again on M2 to M7 by an
incremental global and detailed route, with every other wire left as it
is wherever the router allows. Hold or setup repair, if any, is made by
routing or by spare cells only; a layout that could only close with a new,
moved or resized cell does not land as 3.2 and is listed as pending.

Sign-off of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/btb_eco32.toml``, with build folder ``build/eco32``, includes the
same limits as 3.1 (btb_compact.limits.toml) and signs off the patched
design: ``files.synth`` is the patched RTL synthesized by the same script,
so that the equivalence check proves the metal-only netlist equal to the
new RTL. Its ``[frozen]`` table takes 3.1's final database as the start and
keeps ``base_layers``, ``placement``, ``clock_tree``, ``pins``,
``pin_order``, ``outline`` and ``ports``, with the layers M8, M9, V7 and V8
held. M1 cannot be held, since every used spare gains a V1 via on its M1
pin. Its own goals are ``cells_added``, ``cells_removed`` and
``cells_resized`` at most 0 and ``bench_l0_alloc_off_checks`` at least 1.
Its own faults are the bit gating ``l0_valid`` alone (review case E3 of
release 3.1: invalidates dropped while the bit is set), which the fetch
run's invalidate check catches, and the bit stuck at 0, which the register
test catches. The abstract equals views/3.0/btb.lef, and the Liberty views
of 3.2 are in views/3.2, both held by the rebuilt check.

Release 4.0: level 2 in 256x64 macros
-------------------------------------

Release 4.0 is a derivative with other memories. It has release 3.2's
function in release 3.0's die and pins, and the level-2 table moves from
eight ``fakeram_256x128`` to sixteen ``fakeram_256x64``, one macro per way
and bank (``u_l2/u_bank0_way0`` to ``u_l2/u_bank3_way3``). With the four
level-1 macros the block holds 20 macros of the 256x64 shape alone, the
most that the requirements allow. Clocks, modes, port budgets and latencies
in cycles are those of release 3.2. Unlike 3.2, release 4.0 is a new
layout, synthesized, placed, clocked and routed from its RTL.

Function
~~~~~~~~

Nothing at the ports or registers differs from release 3.2. CONTROL bit 3,
L0_ALLOC_OFF, keeps the reset, access, effect and timing given in Function
in Release 3.2. The bit is now ordinary RTL, a register of the register
block whose output drives an ordinary gate on level 0's request valid, as
RTL in Release 3.2 describes. The testbench keeps release 3.2's checks of
the bit in the ``registers`` and ``fetch`` runs.

In level 2 each bank changes as below. Level-2 write queues and
arbitration gives the engine's cycles, which are release 3.2's, and shows
that a per-way write of the 64-bit word leaves the same table contents as
the 128-bit merge did.

=====================  ========================================  ========================================
Per level-2 bank       Release 3.2                               Release 4.0
=====================  ========================================  ========================================
Macros                 2 x ``fakeram_256x128``, ways 0 and 1,    4 x ``fakeram_256x64`` behind
                       ways 2 and 3                              ``sram_256x64``, one per way
Row register           shared by both macros                     shared by the four macros
Lookup                 both macros read, four 64-bit words       all four macros read, four 64-bit words
                       compared                                  compared as before
Write                  the chosen way's macro, 128 bits with     the chosen way's macro alone, the new
                       the partner way merged                    64-bit word
Write-data register    128 bits, 1 bit of macro select           64 bits, 2 bits of write way
Scrub                  zero to both macros                       zero to all four macros
Engine                 read, wait, merge, write                  the same states in the same cycles
=====================  ========================================  ========================================

The macros' full-rate estimate and the fixed part of the power goal rise
with the macro count (Memory plan, Power). The logic-power goal and its
window stay as they are.

Floorplan
~~~~~~~~~

The band keeps its five pairs of columns and channels and the sizes of
Floorplan of release 3.0. It is 86.16 um tall with channels of 11.070 um,
and it leaves a north band of 149.040 - 86.16 - 8.64 = 54.24 um and a
south band of 8.64 um in the core of 225.234 x 149.040 um. Each column of
a ``fakeram_256x128`` becomes a stack of two ``fakeram_256x64``. The
level-1 stacks stay 2 x 42 + 2.16 = 86.16 um tall. A level-2 stack is
2 x 42 + 0.096 = 84.096 um tall and starts 0.048 um below the band's
floor, so that with its 1 um halo it covers exactly the rows that a
256x128 (84 um tall) covered in releases 3.x. The rows just above the
stack then keep their cells, and the abstract's implant shapes, which
follow the cell rows, stay those of ``views/3.0/btb.lef``. With the
level-1 gap of 2.16 um the built abstract differed from release 3.0's in
the LVTN and LVTP shapes over the band's top rows. The 0.096 um gap is
two M4 tracks, the spacing that the macros' wide M4 obstructions need; at
one track the router marked a spacing violation between every pair of
stacked macros.

Each level-2 bank takes one pair. Ways 0 and 1 are stacked west of the
bank's channel, way 0 north, and ways 2 and 3 east of it, way 2 north. The
west stack is mirrored, and the read-data pins of all four macros face the
channel. Level 1 is unchanged, with copy A west and copy B east of the
middle channel and way 0 north in each.

=======  ==============================================  ==============================================
Pair     West column, mirrored, north to south           East column, north to south
=======  ==============================================  ==============================================
Bank 0   ``u_l2/u_bank0_way0``, ``u_l2/u_bank0_way1``    ``u_l2/u_bank0_way2``, ``u_l2/u_bank0_way3``
Bank 1   ``u_l2/u_bank1_way0``, ``u_l2/u_bank1_way1``    ``u_l2/u_bank1_way2``, ``u_l2/u_bank1_way3``
Level 1  ``u_l1/u_copy_a_way0``, ``u_l1/u_copy_a_way1``  ``u_l1/u_copy_b_way0``, ``u_l1/u_copy_b_way1``
Bank 2   ``u_l2/u_bank2_way0``, ``u_l2/u_bank2_way1``    ``u_l2/u_bank2_way2``, ``u_l2/u_bank2_way3``
Bank 3   ``u_l2/u_bank3_way0``, ``u_l2/u_bank3_way1``    ``u_l2/u_bank3_way2``, ``u_l2/u_bank3_way3``
=======  ==============================================  ==============================================

The order was chosen at the first placement by the slack of the level-2 way
select, a placement estimate at SS. In the third order below, the stacks
are those of the first with the lower macro of each mirrored, so that both
read-data groups face the gap.

================================================  ================
Stacks                                            Way-select slack
================================================  ================
Ways 0 and 1, ways 2 and 3 (chosen)               +26.1 ps
Ways 0 and 2, ways 1 and 3                        +17.2 ps
Ways 0 and 1, ways 2 and 3, lower macro mirrored  -1.4 ps
Release 3.0, one ``fakeram_256x128`` a side       +28.5 ps
================================================  ================

The power grid is release 3.1's. Its M5 and M6 straps reach the M4 supply
pins of the twenty macros, which the grid stage finds by query. M8 and M9
keep their pitch and offset, and the supply pins do not move.

The clock stage finds the nearest ungated leaf buffer of the register
tree for each of the 20 SRAM clock pins, with the spare flops left out of
the candidates. A ``BUFx12f_ASAP7_75t_L`` beside the pin is driven from the
net one level above that leaf, and the buffer that drives that net is
sized up to the same master. In releases 3.x a copy of the leaf hung on
the leaf's own input. On 4.0's first routed layout that put the SRAM
clocks 74 ps after the clock of the way select's capture register, and the
way select ended 10.6 ps short of setup. With the buffer one level up and
the driver
left as built, three SRAM loads on a ``BUFx4`` of the tree put a port
register of the FA 42.3 ps from the mean, against the bound of 41.65 ps.

The spares stage places the pool again, with release 3.1's mix and reach,
in the new band's channels and in the north and south bands (Spare
cells).

Timing
~~~~~~

The timing targets are release 3.1's. Setup is met at 833 ps at SS with
OCV, the SRAM derate and the uncertainty of Timing budgets, and hold at FF,
in ``func`` and ``shift``. The plan also aims at +10 ps or more of setup
slack at SS at release, which is not a locked limit, to leave room for a
later metal-only change. If the +10 ps and the power goal cannot both be
met, the power goal takes precedence.

Release 3.1 sized cells down after the routed round to a setup margin of
6 ps, and its sign-off read +3.8 ps. Release 4.0 meets the logic-power
goal without that sizing, so the downsizing stage sizes nothing
(``downsize_percent`` 0) and the routed round's slack is kept. On the
first routed layout, sizing to a 14 ps margin took the routed round's
+34.5 ps to -18.7 ps once the changed nets were routed again, and the
setup repair that the stage then runs brought it back only to +0.8 ps,
for 1.3% of the design's power.

Sign-off and deliverables
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/btb_sram64.toml``, with build folder ``build/sram64``, signs off
release 4.0. Its limits are release 3.1's with the fixed SRAM part of
twenty 256x64 macros, and they keep release 3.2's goal of at least one
L0_ALLOC_OFF check in the testbench. Its one macro entry is
``fakeram_256x64``. The withdrawn-macro fault is placed in the 256x64
wrapper, which every level-1 and level-2 macro uses. Release 3.2's two
faults of L0_ALLOC_OFF are applied to the RTL, and the ``fetch`` run must
catch the bit gating the request valid alone, and the ``registers`` run
the bit stuck at 0. The rebuilt checks hold the built abstract equal to
``views/3.0/btb.lef`` and the built Liberty views equal to those of
``views/4.0``.

========================  =====================================================
View                      Release 4.0
========================  =====================================================
Abstract                  ``views/3.0/btb.lef``, unchanged (die, pins, pin order, M9 supply pins)
Liberty, SS and FF        ``views/4.0/btb_slow.lib`` and ``btb_fast.lib``, new
Netlist, SPEF, SDC, GDS   built by ``make views`` for hand-off, not committed
========================  =====================================================

Software sees the registers of release 3.2.

Verification
------------

The top-level testbench (tb/btb_tb.sv) drives the block's ports and
compares every output with the reference model (model/btb_model.sv) in
every cycle. Each run adds checks of its own, each against a rule of this
specification. The runs are:

================================  ==============================================================
Run                               What it exercises
================================  ==============================================================
``+test=workload``                the sustained workload: a six-pair loop through level-2 bank 1, measured over 2,000 cycles for the throughput figures and the activity for power
``+test=fetch``                   the fetch-address unit and level 0: sequential pairs through the scrub, a level-0 loop, searches in the cycle of a write, pair writes with one tag, invalidates against writes, pairs across the top of the address space, L0_ENABLE clear and allocation past the table's size
``+test=level1``                  level-1 allocation while pairs stream, invalidate and rewrite, duplicate entries, overrides of block 1 and L1_ENABLE clear
``+test=level2``                  level-2 overrides, two updates to one set, a queue filled past its last slot, replacement, invalidates, L2_ENABLE clear and the engine refused by a loop in its bank
``+test=overrides``               two overrides in one cycle, both levels overriding one pair, and redirects in the cycles where overrides and flushes are due
``+test=registers``               the register map, CONTROL values, counters written while they count, random register traffic and L1_UNCHECKED
``+test=resets``                  core and register-port resets in mid-traffic, together and overlapping, with redirects and updates during reset
``+test=reset_sweep``             each reset swept over a register transfer, cycle by cycle
``+test=corners +seed=5``         the corners that the mutant check found unreached (added in release 2.2), listed below
``+test=random`` (seeds 1 to 3)   random fetch, update and register traffic with a core reset and a register-port reset
================================  ==============================================================

The corners run draws its stimulus from a random state of its own, so that
the other runs' traffic stays exactly as it was. Its checks are:

==========================================  ==============================================================
Step                                        Check
==========================================  ==============================================================
Level 0, all 96 entries                     each key allocated and rewritten two cycles later, then every entry rewritten in turn, invalidated by block-1 updates (t1 all ones, then all zeros) and by block-0 updates (every other one for another tag); after each step a chain of level-0 hits through all keys gives each pair's contents, hit or miss, and the entry in the metadata that the replacement pointer predicts (Level-0 table)
Level-2 merges, each bank                   one row's four ways filled while a level-0 loop reads the bank every cycle, then each way offered its own entry, a type bit changed and restored, and another way's type and target; L2_UNCHECKED counts one per engine grant, and the row read back gives each entry (Level-2 write queues and arbitration, Level-2 pipeline)
Prediction queue                            a pair that predicts itself through all 16 queue entries, then again with every address bit inverted, with no level-1 override (Level-1 pipeline)
Core reset under write traffic              a core reset while ways 2 and 3 of a row are rewritten and updates take pairs' copy-A reads; L1_UNCHECKED reads 0 during the scrub and counts exactly the unchecked pairs after it, and the same row is written and read after the scrub (Resets, Register block)
==========================================  ==============================================================

Beside the bench, ``make xcheck`` runs a four-state reset simulation in
which no control output is unknown after reset, ``make check-l0`` runs the
level-0 unit testbench, and ``make check-scan`` shifts through every scan
chain.

The sign-off's mutant check must catch at least 90% of the mutants it draws
over all modules and 95% of those in control logic. Up to release 3.2,
``make mutants-compare`` ran it on the default draw and on seeds 11 and
12, with release 2.1's testbench and with the current one, and failed if
the current testbench missed any mutant that 2.1's caught. Release 4.0's
level-2 table and register block differ from 2.1's RTL, so the draws no
longer pair mutant by mutant, and the comparison is no longer run. One drawn mutant changes no
output: in each level-2 bank the term ``state != ENGINE_READ`` of the
queue and engine clock enable is implied by ``count != 0``, since the
engine leaves READ only on a grant, which needs a queued request, and the
request leaves the queue in the cycle the engine returns to READ. ``make
prove-l2-enable`` proves this by induction for bank 2 with a state bit
stuck at 0 in that term, with each clock gate modelled as a latch on the
clock, and ``make prove-l2-enable-fail`` shows the proof failing when the
same enable loses its ``count != 0`` term.

Two more drawn mutants change no output: a level-0 valid bit stuck at 1 in
the invalidate check's ``entry_valid[k] && clear_select[k]`` (entry 31 on
the default draw, entry 62 at seed 11). An invalidate of an invalid entry
whose stored tag or t1 equals the request's then clears it again, which
writes 0 into a valid bit that is already 0. ``make prove-l0-clear`` and
``make prove-l0-clear-seed11`` prove by induction that the level-0 table
with that change has the search port of the RTL in every cycle from a
start of zeros, with each clock gate modelled as a latch on the clock, and
``make prove-l0-clear-fail`` shows the proof failing when entry 0's valid
bit reads 0 in the same term, a change that the testbench catches.
