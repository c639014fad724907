Release 1.1 ECO
===============

Release 1.1 adds the L1_UNCHECKED counter at 0x0030 (the specification,
Register map) to the released layout. The RTL is frozen, so the change is
a functional ECO: the frozen sources and scripts stay as they are and make
still rebuilds 1.0's database, the RTL, model and testbench change is the
patch ``eco/l1_unchecked.patch``, which ``make eco11-source`` applies to a
copy in ``build/eco11/src``, and the layout change is a scripted stage on
1.0's routed database (``make eco11-edit``, ``make eco11-route``). The
figures below come from a build of commit c6e2513 unless a line names
another run, and the sign-off figures from ``signoff run
signoff/btb_eco.toml`` on that build.

Plan
----

A synthesis of the patched RTL (``make eco11-synth``) has 42,982 cells
against 1.0's 42,779. ``make eco11-plan`` reads both netlists and counts
the cells that the change needs: the fan-in logic of each new register
that no released register uses, and the growth of the read-data
registers' fan-in.

===========  =========  =====  ===============================================================
Group        Registers  Logic  Largest kinds
===========  =========  =====  ===============================================================
event        2          4      AND3, INV
counter      32         153    AO32 41, INV 37, OR2 16, NAND2 12, OR3 11, with the write decode
read data    0          105    OA332 57, OAI21 20, OA222 9 (the read mux, restructured)
Total        34         262    296 cells
===========  =========  =====  ===============================================================

The synthesized counter increments by a ripple of OR gates, the same
structure as 1.0's worst path (``u_regs/counter[33]`` to ``counter[63]``,
19 OR stages, +34.5 ps at SS). The ECO does not copy it. It builds:

* the event: ``l1_lost_f1`` (copy A written by an update in F0 while
  L1_ENABLE is set) and ``l1_lost_event`` (that flag and a new pair in F1,
  reset), with the pair flags taken from the released buffer trees near
  the register block, on branches that lead to no port;
* the counter ``u_regs/counter[256]`` to ``[287]``, next state by
  ``OAI22`` from the write data and an ``XNOR`` of each bit with a
  five-level prefix OR of the inverted lower bits and event;
* the write and read decode of 0x0030 from ``command_addr``,
  ``command_write``, the synchronized request, ``core_ack`` and the reset;
* one ``NOR2`` and one ``OR2`` ahead of each ``core_rdata`` register,
  since the released decode reads 0x0030 as zero.

All 34 new flops go into one ``clk`` chain, ahead of the released ``clk``
flop nearest to the group, which is chain 0. The count is even, so the
chain keeps its parity, and the script stops on an odd count.

Placement and routing
---------------------

``eco11-edit`` removes the fillers, starts an incremental global route,
creates and connects the cells by instance and net queries, and places
the 196 cells of the group on a grid around the nearest window of free
rows, which was centred at (17.0, 123.0) um, 15 um north of the register
block's centre. Legalization runs with every released cell locked. The
largest move of a new cell was 8.3 um. The read-data gates stand beside
their registers and the update-write gates beside ``copy_a_ways``. Three
new leaf buffers of 12, 12 and 10 flops hang on one new buffer on the
register block's clock parent. With three leaves on the parent directly,
the launch of the released counters' ripple paths moved 4.8 ps later and
the worst routed setup fell from +26.9 to +21.4 ps. A buffer ahead
of the first new flop's scan input holds the link from the released chain,
which reached +5.8 ps of hold at FF without it.

The first tap of the pair flags was on the flops' own outputs, and it
slowed ``fe_blk0_valid`` by 41 ps in the slow Liberty view. The taps now
sit on the branches that feed the PAIRS counter at the register block.

``eco11-route`` routes the changed nets in 28 s on 8 threads. The script
takes the wires off 296 released nets, and the frozen check counts 382
nets rerouted, since the router also moves neighbours. No repair round
was needed.

===============================================  =========  ==========  ==========
Slack, ps                                        Placement  Global     Routed and
                                                 estimate   route      extracted
===============================================  =========  ==========  ==========
Increment, counter bit to counter bit, SS        +450.4     --          +435.0
Into the new counter, any start, SS              +362.8     +359.6      +339.9
Whole design, setup at SS (flow)                 --         --          +23.9
Whole design, hold at FF (flow)                  --         --          +10.0
===============================================  =========  ==========  ==========

Cells added, moved and removed
------------------------------

======================================  =====
Cells added                             268
``OR2`` (x2, x4, x6)                    113
``SDFHx1`` (new registers)              34
``NOR2``                                35
``XNOR2x1``                             32
``OAI22x1``                             32
``INV`` (x1, x4)                        8
``BUFx6f`` (clock) and ``BUFx2`` (scan) 5
``AND`` (2 to 5 inputs)                 9
Cells moved, removed or resized         0
Nets rerouted                           382
======================================  =====

The 268 cells are within the goal of twice the plan (592).

Sign-off
--------

``signoff run signoff/btb_eco.toml`` ended ``SIGNOFF PASS btb_eco: 31
passed`` in about 15 minutes, with antenna and levels not applicable and
the record written by ``--record``. Its frozen table starts from 1.0's
final DEF and keeps ports, pins, pin order, outline and placement: all
five passed with 0 changes, and ``except`` lists nothing.

=========================  =================  ================
Figure                     1.0 (release run)  1.1 ECO
=========================  =================  ================
Setup, func, SS            +34.5 ps           +31.8 ps
Hold, func, FF             +9.9 ps            +9.9 ps
Setup, shift, SS           +242.1 ps          +192.8 ps
Hold, shift, FF            +9.9 ps            +9.9 ps
Synthesized cells          42,779             42,982
Power on the workload, TT  41.24 mW           41.30 mW
Static drop, VDD and VSS   0.587%, 0.481%     0.587%, 0.481%
Port register skew, SS     18.8 ps            18.7 ps
Mutants (all, control)     29 of 30, 19 of 20 29 of 30, 19 of 20
Coverage, lines, branches  100%, 100%         100%, 100%
=========================  =================  ================

The worst setup path is still the L2_DROPS ripple (``counter[192]`` to
``counter[222]``), 2.7 ps below 1.0: its launch clock arrives 1.9 ps later
behind the clock parent's new load, and its first net was rerouted. The
shift setup path from ``command_addr`` to ``core_rdata`` runs through the
new ``OR2``. The fault ``l1_unchecked_stuck`` (the event held low) was
caught by the ``registers`` run.

The release run of commit 4e51ea9 in a fresh checkout rebuilt this
layout byte for byte and passed 32 checks, the record among them, and the
release bars (``runs/release.rst``).

Own checks on the ECO's layout (``make eco11-checks``): the floorplan
check passed 19 items on the final DEF and left utilization and outline
to 1.0's placed DEF, which passed all 23. Scan shift passed on all eight
chains with every parity as in 1.0. The four-state reset run of the
patched RTL saw no unknown control output in 470 samples. Port register
skew was 18.5 ps at SS, and the known-risk paths were within 0.1 ps of
1.0's. ``make eco11-equivalence`` proved the routed netlist equal to the
patched RTL in 27 s.

===========  =====================  ========  ======  =============
Chain        Ports                  Clock     Length  Parity
===========  =====================  ========  ======  =============
0            ``scan_in[0]``         clk       2,518   non-inverting
1 to 5       ``scan_in[1:5]``       clk       2,484   non-inverting
6            ``scan_in[6]``         clk       2,483   inverting
7            ``scan_in[7]``         reg_clk   140     non-inverting
===========  =====================  ========  ======  =============

Review cases, as run
--------------------

* E1: a copy of the ECO's configuration with ``except = ["FILLER*"]`` in
  its frozen table failed ``frozen`` with "1 frozen.except names that
  match no change: FILLER*".
* E2: the whole floorplan check on the ECO's final DEF failed its
  utilization item at 95.5%, since the final DEF is filled.
* E4: 1.0's testbench run on the patched RTL failed ``registers``
  ("rp_rdata expected 0 seen fffffff8" after the write to 0x0030) and the
  three ``random`` runs.
* E5: 1.0's configuration's ``rebuilt`` check, run against 1.1's built
  views, failed all three items.

Not checked
-----------

* The bench's reference for which pairs count repeats the specification's
  timing rule, so the model and bench agree on it by construction. The
  RTL was written apart from both.
* Taking the reset off ``l1_lost_event`` cannot be seen at the ports and
  is not caught.
* The drc deck sampled 85 of 425 windows, as for 1.0.
