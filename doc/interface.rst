Lubango-BTB interface
=====================

This page describes release 2.0. Its ports, registers and behaviour are
those of release 1.1, which added the L1_UNCHECKED counter at register
address 0x0030 to release 1.0 (Lubango-BTB specification, Register map).
Release 1.0 has no L1_UNCHECKED, and there the address is unmapped and reads
as zero. Only the clock and the port timing differ between the 1.1 GHz and
the 1.2 GHz grades (see Port timing).

Release 4.0 holds the level-2 table in other memories (Lubango-BTB
specification, Release 4.0: level 2 in 256x64 macros). Nothing at its ports
or registers differs from release 3.2. Every cycle at the ports and every
outcome where requests meet are those of release 3.2, and CONTROL bit 3,
L0_ALLOC_OFF, behaves as section L0_ALLOC_OFF (release 3.2) states.

This page specifies what you see at the ports and registers of Lubango-BTB,
fully enough to verify the block from. The pipeline behind it is described
in :doc:`plan`. Every output is driven by a register. All ``fe_`` and
``up_`` ports are on ``clk`` and all ``rp_`` ports on ``reg_clk``.

Ports
-----

=======================  ====  =====  =========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  =========================================================
``clk``                  in    1      core clock, 909 ps (1.1 GHz) or 833 ps (1.2 GHz)
``rst_n``                in    1      core reset, active low, asynchronous
``reg_clk``              in    1      register port clock, 10 ns
``reg_rst_n``            in    1      register port reset, active low, asynchronous
``fe_redirect_valid``    in    1      redirect from the fetch unit
``fe_redirect_addr``     in    48     restart address; bits 1:0 are ignored
``fe_redirect_tag``      in    4      tag of the pair found wrong
``fe_blk0_valid``        out   1      block 0 valid
``fe_blk0_addr``         out   48     block 0 start; bits 1:0 are zero
``fe_blk0_end``          out   4      slot of block 0's last instruction
``fe_blk1_valid``        out   1      block 1 valid
``fe_blk1_addr``         out   48     block 1 start; bits 1:0 are zero
``fe_blk1_end``          out   4      slot of block 1's last instruction
``fe_pair_tag``          out   4      tag of this pair
``fe_flush_valid``       out   1      drop the pair with ``fe_flush_tag`` and all younger ones
``fe_flush_tag``         out   4      tag of the overridden pair
``fe_meta_valid``        out   1      metadata of one pair
``fe_meta_tag``          out   4      its tag
``fe_meta_l0_hit``       out   1      level 0 predicted the pair
``fe_meta_l0_entry``     out   7      level-0 entry
``fe_meta_l1_hit``       out   2      level-1 hit, bit 0 block 0, bit 1 block 1
``fe_meta_l1_way``       out   2      level-1 way, bit 0 block 0, bit 1 block 1
``fe_meta_l2_hit``       out   1      level-2 hit of block 0
``fe_meta_l2_way``       out   2      level-2 way
``up_valid``             in    1      update offered
``up_ready``             out   1      update accepted when ``up_valid`` is high
``up_data``              in    128    resolved branch, see the update word in :doc:`plan`
``rp_req``               in    1      register request, four-phase
``rp_ack``               out   1      register acknowledge
``rp_write``             in    1      write when high
``rp_addr``              in    16     byte address
``rp_wdata``             in    32     write data
``rp_rdata``             out   32     read data, valid while ``rp_ack`` is high after a read
``scan_en``              in    1      scan shift enable and clock-gate test enable
``scan_in``              in    8      scan chain inputs
``scan_out``             out   8      scan chain outputs
=======================  ====  =====  =========================================================

Port timing
-----------

The port budgets below are the external delays that the block is closed
against. Every delay is counted from the mean clock arrival at the block's
registers, and every minimum delay is 0. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output drives 4 fF. The clock uncertainty is
30 ps for setup and 8 ps for hold in both grades.

==============================================================================  ===========  =========  ========  ========
Ports                                                                           Clock        Budget     1.1 GHz   1.2 GHz
==============================================================================  ===========  =========  ========  ========
``clk``                                                                         --           period     909 ps    833 ps
``reg_clk``                                                                     --           period     10 ns     10 ns
``fe_redirect_valid``, ``fe_redirect_addr``, ``fe_redirect_tag``                ``clk``      input      300 ps    275 ps
``fe_blk0_*``, ``fe_blk1_*``, ``fe_pair_tag``, ``fe_flush_*``, ``fe_meta_*``    ``clk``      output     290 ps    266 ps
``up_valid``, ``up_data``                                                       ``clk``      input      410 ps    376 ps
``up_ready``                                                                    ``clk``      output     410 ps    376 ps
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``                             ``reg_clk``  input      4 ns      4 ns
``rp_ack``, ``rp_rdata``                                                        ``reg_clk``  output     4 ns      4 ns
``scan_en``, ``scan_in[6:0]``                                                   ``clk``      input      363.6 ps  333.2 ps
``scan_out[6:0]``                                                               ``clk``      output     363.6 ps  333.2 ps
``scan_in[7]``                                                                  ``reg_clk``  input      4 ns      4 ns
``scan_out[7]``                                                                 ``reg_clk``  output     4 ns      4 ns
``rst_n``, ``reg_rst_n``                                                        --           max delay  0.909 ns  0.833 ns
==============================================================================  ===========  =========  ========  ========

The scan ports of chains 0 to 6 and ``scan_en`` get 40% of the ``clk``
period in ``func``. ``rst_n`` and ``reg_rst_n`` are asynchronous, and in
place of a port budget each is bounded to one core period from the pin to
the first stage of its synchronizer, with no hold check. In ``shift`` both
clocks run at 10 ns in both grades, and every port gets 4 ns (40% of the
period).

Fetch interface
---------------

In normal operation a new pair is on the outputs every cycle: both block
valids high, block 0 from ``fe_blk0_addr`` to slot ``fe_blk0_end``, block 1
from ``fe_blk1_addr`` to slot ``fe_blk1_end``, and a tag one higher than the
previous new pair's. The next pair starts at the previous pair's predicted
next address. On a level-0 miss the pair is two sequential blocks: block 0
ends at slot 15, block 1 is the next line from slot 0 to 15, and the next
pair starts two lines on.

A redirect in cycle c restarts the stream: no pair is presented in c + 1,
and in c + 2 the pair that starts at the redirect address is presented with
tag ``fe_redirect_tag`` + 1. Redirects are accepted in any cycle outside a
core reset and its lag, and they are never refused or dropped.

An override presents a corrected pair with the overridden pair's tag, with
``fe_flush_valid`` high and ``fe_flush_tag`` equal to that tag. You drop the
pair with that tag and every younger one, and take the corrected pair in
their place. A level-1 override presents both blocks. A level-2 override
presents block 0 alone, with ``fe_blk1_valid`` low. The next new pair
follows the corrected pair in the next cycle, numbered from the flush tag
plus one. A level-1 override is on the outputs 5 cycles after the pair that
it corrects, and a level-2 override 6 cycles after it.

While no pair is presented, ``fe_blk0_valid``, ``fe_blk1_valid`` and
``fe_flush_valid`` are low, and the address, end and tag outputs keep their
last values. A level-2 override leaves ``fe_blk1_addr`` and ``fe_blk1_end``
at their last values. ``fe_flush_tag`` always equals ``fe_pair_tag``. After a core reset their values are unknown until the first
pair.

``fe_meta_valid`` is high for one cycle for each pair whose checks end,
5 cycles after the pair was first presented (its F6), unless a redirect or
an override killed the pair's checks first. Pairs issued during the scrub
also get metadata, with every check marked unchecked. The other ``fe_meta_`` outputs
keep their last values while ``fe_meta_valid`` is low. After a core reset
their values are unknown until the next metadata. You carry the fields
with the pair and return them with its resolved branches.

Update interface
----------------

An update is accepted in a cycle in which ``up_valid`` and ``up_ready`` are
both high. ``up_ready`` is low from the edge at which a core reset takes
effect until the scrub ends, 256 cycles after the reset's exit, and is high
at every other time. It does not depend on ``up_valid`` or on the contents
of the update. One update can be
accepted in every cycle.

An accepted update trains the tables as :doc:`plan` describes. Its effect is
first seen by a level-0 search 4 cycles after the cycle in which it was
accepted (capture, decode, probe, write), by level 1 for pairs whose F0 is
at least 3 cycles after acceptance (copy A) and whose F2 is at least 5
cycles after it (copy B), and by level 2 when its bank's engine writes.

Register port
-------------

A transfer, in ``reg_clk`` cycles of the register side and ``clk`` cycles
of the core:

#. You raise ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata``.
   The inputs are captured at the next ``reg_clk`` edge.
#. If the register side is idle and the synchronized core busy flag is low,
   it loads the command and raises its request flag at the following edge.
#. The core sees the request two ``clk`` edges later, performs the access
   in that cycle and raises its acknowledge.
#. The register side sees the acknowledge two ``reg_clk`` edges later. At
   the following edge it loads ``rp_rdata`` with the core's read data,
   raises ``rp_ack`` and lowers its request flag.
#. You lower ``rp_req``. The edge after the capture of the low ``rp_req``
   lowers ``rp_ack``, and the register side is idle again.
#. The core sees the request flag low two ``clk`` edges after it falls and
   lowers its acknowledge at the next edge, and its busy flag falls one
   edge after that. The register side
   sees the busy flag low two ``reg_clk`` edges after that and can take the
   next request.

``rp_rdata`` keeps its value until the next acknowledge. After a write it
holds the written register's old value.

L0_ALLOC_OFF (release 3.2)
--------------------------

Release 3.2 adds bit 3 of CONTROL (address 0x0004), L0_ALLOC_OFF, to
release 3.1. Nothing else at the ports changes.

Reset and access
  Read-write. The core reset (``rst_n``) sets it to 0 together with bits
  2:0, so CONTROL reads 0x7 after a core reset, as in release 3.1. The
  register-port reset leaves it alone. Releases up to 3.1 read bit 3 as
  zero and ignore its write: software finds the feature by writing 1 to
  the bit and reading CONTROL back.
Effect
  While the bit is set, an update's level-0 request for a joined pair is
  dropped: no level-0 entry is allocated or rewritten by an update, and
  the replacement pointer does not move. Level-0 invalidates (a not-taken,
  mispredicted update with ``l0_hit``) still apply. Levels 1 and 2 are
  allocated and written as before, and every counter keeps its rule.
  Entries already in level 0 keep predicting until an invalidate, or a
  pair write after the bit is cleared, replaces them. The update unit keeps
  and joins taken updates as before, so the first joined pair after the
  bit is cleared is written even if its first half came while the bit was
  set.
Timing
  The core performs a transfer's access in one ``clk`` cycle c (step 3
  of the register port's transfer above), and CONTROL takes the written
  value at the end of c. An update accepted in cycle a makes its level-0
  request in cycle a + 2, and the bit's value in that cycle applies. The
  first update whose request sees the written value is the one accepted
  in c - 1. An update accepted in c - 2 makes its request in the cycle of
  the write and sees the old value; when the write sets the bit, that
  update's joined pair is still written and is found by a level-0 search
  from cycle c + 2. A read of CONTROL returns bit 3 as it was before the
  access; after a write, ``rp_rdata`` holds the old value, as for every
  register.

Where requests meet
-------------------

===============================================  =================================================================
Case                                             Outcome
===============================================  =================================================================
Level-0 search and write of one entry in one     The search sees the entry as it was before the write.
cycle
Level-0 probe against writes in flight           The probe sees the write that lands at the end of the same cycle,
                                                 so a second request with the same tag rewrites the entry of the
                                                 first and never allocates another.
Level-1 prediction read against an update        The write takes the macro. The pair whose F0 is the copy-A write
write of the same macro                          cycle is unchecked at level 1 and is never overridden by it.
                                                 Such a new pair is counted in L1_UNCHECKED (from release 1.1 on)
                                                 while L1_ENABLE is set.
Level-2 prediction read against an update        FA's read takes the bank, unless the engine has been refused in
write of the same bank or set                    two cycles for its current step; then the engine takes it and the
                                                 pair is unchecked at level 2.
Two updates to one level-2 set                   Done in arrival order. The second update's read follows the first
                                                 one's write, so both land.
A level-2 queue that is full                     The level-2 request is dropped and counted in L2_DROPS; levels 0
                                                 and 1 are still written and ``up_ready`` stays high.
Redirect in the cycle in which an override       The redirect wins. The override is dropped, and no corrected pair
would be applied                                 is presented.
Redirect in the cycle in which a flush is        The flush stands, and the redirect's stream follows it.
presented
Two overrides in one cycle                       The older pair's override wins. A level-2 override and a level-1
                                                 override in one cycle always belong to an older and a younger
                                                 pair, so the level-2 override is applied and the younger
                                                 decision is cleared.
Register write and counter increment in one      The written value stands and the increment is lost.
cycle
Register access during a core reset              Held without an acknowledge, and performed in the first cycle after
                                                 the reset ends.
CONTROL write of L0_ALLOC_OFF and a level-0      The request in the cycle of the write sees the old value: a joined
request in the cycle of the write (release 3.2)  pair is written when the write sets the bit and dropped when it
                                                 clears it. Requests from the next cycle on see the written value.
A joined pair's request while L0_ALLOC_OFF is    Dropped: no entry is allocated or rewritten, and the replacement
set and a search for its key (release 3.2)       pointer does not move. The search sees the table without it.
Level-0 invalidate while L0_ALLOC_OFF is set     Applied as with the bit clear.
(release 3.2)
===============================================  =================================================================

A redirect in the flush cycle that names a pair which that flush drops
cannot be ordered by the block, because the block cannot order tags that
have wrapped. The fetch unit must handle it: when it redirects with tag
k + d in the cycle in which a flush of pair k is presented, and the flush
drops pair k + d, it also drops the corrected pair, and in the next cycle
redirects to that pair's ``fe_blk0_addr`` with tag k - 1. The corrected
pair is then fetched again in the right order.

Resets
------

The reset lags are given in :doc:`plan`. At the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Redirect from the cycle that begins at edge 3 after ``rst_n`` falls
       (edge 4 at the latest) until the exit lag ends
     - Ignored. An earlier one is taken.
   * - Update offered during a core reset
     - Not accepted, since ``up_ready`` is low.
   * - First redirect after a core reset
     - Accepted in the cycle that begins at edge 4 after ``rst_n`` rises, or
       later; at edge 3 only if the synchronizer resolved early.
   * - First update after a core reset
     - Accepted once ``up_ready`` rises at the end of the scrub.
   * - Register request during a core reset
     - Held without an acknowledge, and performed in the first cycle after
       the reset ends.
   * - Register request from the cycle that begins at edge 3 after
       ``reg_rst_n`` falls (edge 4 at the latest)
     - Not taken, and ``rp_ack`` stays low. One captured earlier can be
       performed without an acknowledge.
   * - Core reset during a register transfer
     - The core's flags clear. A request that is still raised is performed
       after the reset. An acknowledge in flight may be lost, in which case
       the request is performed again after the reset.
   * - Register-port reset during a transfer
     - The register side clears. A command that the core has not started is
       dropped. A command that the core performed ends without an
       acknowledge, and no new request is taken until the core's busy flag
       is seen low.
   * - First register request after a register-port reset
     - Taken from the cycle that begins at edge 4 after ``reg_rst_n`` rises,
       once the busy flag is low.

Both resets may be applied together. Each must be held for at least its
minimum length: 64 ``clk`` cycles for ``rst_n`` and 8 ``reg_clk`` cycles for
``reg_rst_n``.

Scan
----

In ``shift`` mode ``scan_en`` is high, both clocks run at 10 ns, and each
chain shifts one bit per clock from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are on ``clk`` and chain 7 on ``reg_clk``. In ``func``,
``scan_en`` must be low.
