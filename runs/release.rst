Releases
========

Release 4.1
-----------

Release 4.1, release 4.0 with ``up_ready`` low from the edge at which a
core reset takes effect, is commit 3dd11c8. It was built in a clone of
that commit beside the project's lock, with an empty build folder and
nothing else running on the machine, by one command::

    make signoff-release

It took 38 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to the final DEF and netlist           about 5      pool check passed after every stage, 0 router markers, 0 wiring faults
GDS, views, own checks                           about 2      abstract equal to 3.0's, 8 of 8 chains, port skew 22.4 ps
Whole sign-off, ``btb_sram64``                   about 14     ``SIGNOFF PASS``, 31 passed, record 24 of 24
Release bars, ``btb_sram64``                     about 17     ``SIGNOFF PASS``, 31 passed, 9 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 322 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 129 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS btb_sram64: 31 passed; not applicable: frozen, antenna, levels

The release run's final DEF and netlist equal those of run u2 byte for
byte (SHA-256 ``48f3d3a1...`` and ``d0053081...``), and every figure of
the sign-off is u2's recorded one: setup +29.1 ps at SS, hold +8.5 ps at
FF, power 49.488 mW on the workload and logic power 7.510 mW, wire
747,393 um. The mutant check read 29 of 30 over all modules and 20 of 20
in control logic in both of its runs, with number 14, the level-2 enable
term that ``make prove-l2-enable`` proves equal to the RTL, the survivor.
The record of 4.1's change and layout is ``runs/reset_entry.rst``.

An earlier release run, of commit 52bcc1a in a fresh clone ended the whole
sign-off (31 passed, record 24 of 24) and the release bars (31 passed, 9
faults caught) with ``SIGNOFF PASS`` in 36 minutes, with a DEF equal to
run u1's (``af53b53a...``). CI then failed on that layout at the flow check, since
its placement missed by 3.0 ps, so release 4.1 was made again with the
placement's new repair price (``runs/reset_entry.rst``).

Release 4.0
-----------

Release 4.0, release 3.2's function in release 3.0's die and pins with the
level-2 table in sixteen 256x64 macros, is commit d11cdd5. It was built in
a clone of that commit beside the project's lock, with an empty build
folder and nothing else running on the machine, by one command::

    make signoff-release

It took 27 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to the final DEF and netlist           about 4      pool check passed after every stage, 0 router markers, 0 wiring faults
GDS, views, own checks                           about 2      abstract equal to 3.0's, 8 of 8 chains, port skew 12.8 ps
Whole sign-off, ``btb_sram64``                   about 10     ``SIGNOFF PASS``, 31 passed, record 24 of 24
Release bars, ``btb_sram64``                     about 11     ``SIGNOFF PASS``, 31 passed, 9 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 78 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS btb_sram64: 31 passed; not applicable: frozen, antenna, levels

The release run's final DEF and netlist equal those of the closure run
q13 byte for byte (SHA-256 ``084f1ed1...`` and ``6f07a8c0...``), and every
figure of the sign-off is q13's and q12's: setup +29.2 ps at SS, hold
+10.4 ps at FF, power 49.389 mW on the workload and logic power 7.411 mW,
wire 751,610 um. The faults at release include the withdrawn 256x256 in
the 256x64 wrapper and the cut scan chain. The closure runs' records are
``runs/sram64.rst``.

An earlier release run, of commit a03338f, passed the same way in 26
minutes with a DEF equal to q12's (``8493c222...``); its layout kept the
routed round's loop on ``net127``, which the first CI trial failed, so
release 4.0 was made again from d11cdd5.

Releases 3.1 and 3.2 rebuilt at release 4.0
--------------------------------------------

``make signoff-3.2`` at commit e33ab33 extracted the tree of commit
98d1c57 beside a lock of what 3.2 locked (``LOCK PASS``: three limits
files, model and bench, pending list ``*``) and ran that tree's ``make
signoff-release`` in 54 minutes::

    SIGNOFF PASS btb_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco32: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS btb_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco32: 32 passed; not applicable: antenna, levels

The rebuilt final DEF and netlist of 3.1 (``ae459626...``,
``48603793...``) and of 3.2 (``da260a4d...``, ``c67662a4...``) equal those
of their release runs below.

Release 3.2
-----------

Release 3.2, release 3.1 with CONTROL bit 3 (L0_ALLOC_OFF) added in the
metal layers alone, is commit 98d1c57. It was built in a clone of that
commit beside the project's lock, with an empty build folder and nothing
else running on the machine, by one command::

    make signoff-release

It took 59 minutes on 15 cores, with 8 threads for the flow: it built
release 3.1's layout, applied ``eco/l0_alloc_off.patch`` to a copy of the
sources, ran the ECO's edit and route on 3.1's final database, and ran the
whole sign-off and the release bars of both configurations.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
3.1's synthesis to GDS, views, own checks        about 6      pool check passed after every stage, 0 router markers, 8 of 8 chains
Patch, ECO edit and route, GDS, views, checks    about 2      start digests equal to 3.1's, 0 router markers, 8 of 8 chains
Whole sign-off, ``btb_compact`` (3.1)            about 11     ``SIGNOFF PASS``, 31 passed
Whole sign-off, ``btb_eco32`` (3.2)              about 14     ``SIGNOFF PASS``, 32 passed
Release bars, ``btb_compact``                    about 13     ``SIGNOFF PASS``, 31 passed, 7 faults caught
Release bars, ``btb_eco32``                      about 13     ``SIGNOFF PASS``, 32 passed, 2 faults caught
===============================================  ===========  =============================================

Lines of the release run of ``btb_eco32``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  macros       11 of 11 items passed, 123 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  crossings    5 of 5 items passed, 161 s
    PASS  mutants      2 of 2 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 285 s
    PASS  corners      11 of 11 items passed, 292 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  frozen       11 of 11 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  power        4 of 4 items passed, 533 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 678 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  drc          3 of 3 items passed, 678 s
    PASS  sdc          23 of 23 items passed, 678 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       2 of 2 items passed, 94 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS btb_eco32: 32 passed; not applicable: antenna, levels

The release run of ``btb_compact`` ended ``SIGNOFF PASS btb_compact: 31
passed; not applicable: frozen, antenna, levels``, with 7 of 7 faults and
record 23 of 23, as in section Release 3.1.

=====================================  ==========================================  ==========================================
Figure                                 Release 3.2                                 Release 3.1 (this run)
=====================================  ==========================================  ==========================================
Frozen against 3.1                     11 of 11 kept; 19 nets' wires differ        --
Cells added, removed, resized, moved   0, 0, 0, 0                                  --
Setup, func, SS                        +3.8 ps                                     +3.8 ps
Hold, func, FF                         +9.8 ps                                     +9.8 ps
Port register skew, ``clk``, SS        12.9 ps                                     12.9 ps
Static drop, VDD and VSS               0.674%, 0.662%                              0.674%, 0.662%
Power on the workload, TT              43.07 mW, logic 7.40 mW                     43.07 mW, logic 7.40 mW
Equivalence with the RTL               17,601 registers, 169 outputs               17,600 registers, 169 outputs
Cells, synthesis                       44,721 (patched RTL)                        44,537 (3.0's netlist)
Nets open (lvs), router violations     0 of 58,752, 0                              0 of 58,747, 0
Wire length                            754,416 um                                  754,323 um
Mutants, all and control               29 of 30, 19 of 20                          29 of 30, 19 of 20
Lines, branches                        100%, 100%                                  100%, 100%
``l0_alloc_off_checks``                39 (``fetch``), 15 (``registers``)          --
=====================================  ==========================================  ==========================================

``rebuilt`` compared the built LEF with ``views/3.0/btb.lef`` (equal) and
the Liberty views with ``views/3.2/`` (0 entries differ). ``record``
passed against the ``btb_eco32`` rows that the closure run's whole
sign-off wrote (commit 98d1c57). The mutant check's survivors are 3.1's:
15 (all) and 94 (control), in ``btb_l2.sv``; two other mutants of the
draw were proved equivalent. The faults were caught as in the closure
run: the bit stuck at 0 by ``registers`` at cycle 17969, and the bit
gating ``l0_valid`` alone by ``fetch`` at cycle 2626.

Digests (SHA-256) of the release run. The ECO's final DEF and netlist equal
the closure run's (run e32) byte for byte, and 3.1's equal those of 3.1's
release::

    da260a4d865df6f756322a08bf1a81f8b3732b78e135b2c1054f0abb81e49e90  eco32/final.def
    c67662a438a2ea78fa81304f8037fbc970bfbe9ca4f344563778f09767921178  eco32/final.v
    34f63be566ac1fab (first 16 hex digits)                            eco32/downsize.odb
    b83a8726dd8c6768 (first 16 hex digits)                            eco32/final.gds
    839e471334114a39 (first 16 hex digits)                            eco32/synth.v (patched RTL)
    ae45962698d66874a5bb580802842ff152af9379e34b47d69ea889986af4160a  compact/final.def
    486037930e08f36175165810089cfff4822f2be7620520f9a7d6db8e6f3d7cc4  compact/final.v

Nothing is pending, and ``signoff lock`` passed with the locked pending
list of the one row ``*``.

Release 3.1
-----------

Release 3.1, release 3.0 with a pool of spare cells, is commit ad6e5b8.
It was built in a clone of that commit beside the project's lock, with an
empty build folder and nothing else running on the machine, by one
command::

    make signoff-release

It took 27 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, views, own checks              about 6      pool check passed after every stage, 0 router markers, 8 of 8 chains
Whole sign-off                                   about 11     ``SIGNOFF PASS``, 31 passed
Release bars                                     10           ``SIGNOFF PASS``, 31 passed, 7 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  power        4 of 4 items passed, 408 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 56 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS btb_compact: 31 passed; not applicable: frozen, antenna, levels

=============================  ==========================================
Figure                         Release 3.1
=============================  ==========================================
Die                            229.554 x 153.360 um, 35,204 um2, 1.4968:1
Power on the workload, TT      43.07 mW, logic 7.40 mW, leakage 1.66 mW
Setup, func, SS                +3.8 ps
Hold, func, FF                 +9.8 ps
Static drop, VDD and VSS       0.674%, 0.662%
Cells, synthesis               44,537, all LVT (3.0's netlist)
Final standard cells           57,685, 624 spares and 3,330 hold buffers among them
Spare pool                     39 clusters, 78.47 um2; reach 20.5 um
Wire length                    754,323 um
Mutants, all and control       29 of 30, 19 of 20
=============================  ==========================================

``rebuilt`` compared the built LEF with ``views/3.0/btb.lef`` (equal) and
the Liberty views with ``views/3.1/``. ``record`` passed against the
``btb_compact`` rows that the closure run's whole sign-off wrote (commit
ad6e5b8); 3.0's figures stay in section Release 3.0 below and in
``runs/spares.rst``.

Digests (SHA-256) of the release run, equal byte for byte to the closure
run's in ``build/compact`` of the work tree, which are in turn those of run
sp1. Release 3.2's ``[frozen]`` comparison starts from this database::

    954459b87dc9669158a3bf5ceeee3ef53cae6b45b6700e4104300025cd289eca  synth.v (3.0's)
    ae45962698d66874a5bb580802842ff152af9379e34b47d69ea889986af4160a  final.def
    486037930e08f36175165810089cfff4822f2be7620520f9a7d6db8e6f3d7cc4  final.v
    7cfc65fe968dbe8e (first 16 hex digits)                            downsize.odb, the final database
    ba5a17e34e07a077 (first 16 hex digits)                            final.gds

The mutant check of the release bars gave every mutant the verdict of
3.0's release run as rebuilt by ``make signoff-3.0`` (``make
mutants-compare-3.0``: COMPARE PASS, 48 catches, survivors 15 and 94 in both, and so for the whole sign-off's draw). Nothing is pending, and ``signoff
lock`` passed with the locked pending list of the one row ``*``.

Release 3.0 rebuilt in release 3.1's work
-----------------------------------------

``make signoff-3.0`` ran once, from the work tree at commit d0ca636 that
added the target, while the spare pool was written beside it (runs of 8
threads of one to seven minutes each). It extracted commit 2849fc7 into
``build/release30/tree`` beside a sibling lock of that commit's three
limits files, ``model/btb_model.sv``, ``tb/btb_tb.sv`` and
``tb/btb_tb_pkg.sv`` with an empty ``tb/pending``, and ran that tree's
``make signoff-release``: lock passed with 6 of 6 locked files, and the
whole sign-off and the release bars both ended ``SIGNOFF PASS
btb_compact: 31 passed`` (7 faults caught, ``record`` 23 of 23 against
3.0's rows), in 30 minutes on 15 cores. The synthesized netlist, final
DEF and final netlist are byte for byte those of release 3.0 (SHA-256
954459b8, a7b8afcc and dec43747), and its figures are 3.0's (setup
+25.0 ps, hold +9.5 ps, 42.47 mW). Its release bars' ``mutants.csv`` is
the reference of ``make mutants-compare-3.0``.

Release 3.0
-----------

Release 3.0, release 2.2's design in the compact die, is commit 2849fc7.
It was built in a clone of that commit beside the project's lock, with an
empty build folder and nothing else running on the machine, by one
command::

    make signoff-release

It took 26 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, views, own checks              about 5      0 router markers, 8 of 8 chains, 0% SLVT
Whole sign-off                                   about 10     ``SIGNOFF PASS``, 31 passed
Release bars                                     11           ``SIGNOFF PASS``, 31 passed, 7 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 334 s
    PASS  power        4 of 4 items passed, 455 s
    PASS  drc          3 of 3 items passed, 534 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 64 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS btb_compact: 31 passed; not applicable: frozen, antenna, levels

=============================  ==========================================
Figure                         Release 3.0
=============================  ==========================================
Die                            229.554 x 153.360 um, 35,204 um2, 1.4968:1
Power on the workload, TT      42.47 mW, logic 6.80 mW, leakage 1.66 mW
Setup, func, SS                +25.0 ps
Hold, func, FF                 +9.5 ps
Static drop, VDD and VSS       0.474%, 0.486%
Cells, synthesis               44,537, all LVT, 193 clock gates
Final standard cells           55,922, 3,363 of them hold buffers
Wire length                    727,050 um
Mutants, all and control       29 of 30, 19 of 20
=============================  ==========================================

``goals`` held the die's area (at most 35,204.5 um2) and its width over its
height (1.48 to 1.52) with the nine goals of the grade. ``rebuilt``
compared the built LEF with ``views/3.0/btb.lef``, committed when the
outline and pins were chosen (commit 653bc11), and the Liberty views with
``views/3.0/``. ``record`` passed against the ``btb_compact`` rows that the
whole sign-off of run c1 wrote (commit 1331d0e); the ``btb_1g2`` rows are
as 2.2 left them.

The synthesized netlist is byte for byte release 2.2's (SHA-256
954459b8), as the RTL is. The final DEF and final netlist (a7b8afcc and
dec43747) are byte for byte those of run c1 in the work tree. The mutant
check of the release bars and of the whole sign-off gave every mutant the
verdict of 2.2's release run as rebuilt by ``make signoff-2.2``
(``make mutants-compare-2.2``: COMPARE PASS, 48 catches, survivors 15 and
94, mutant 23 set aside by the command's rule in both). Nothing is
pending, and ``signoff lock`` passed with the locked pending list of the
one row ``*``.

Release 2.2 rebuilt in release 3.0's work
-----------------------------------------

``make signoff-2.2`` ran once, from the work tree at commit 691ebc6 with
the target's fix that commit 653bc11 holds (each tree builds in its own
folder, ``build/btb``, whatever the head's folder is). It
extracted commit 53c0097 into ``build/release22/tree`` beside a sibling
lock of that commit's ``signoff/btb.limits.toml``,
``signoff/btb_1g2.limits.toml`` and ``model/btb_model.sv`` with an empty
``tb/pending``, and ran that tree's ``make signoff-release``: lock passed
with 3 of 3 locked files, and the whole sign-off and the release bars both
ended ``SIGNOFF PASS btb_1g2: 31 passed`` (7 faults caught, ``record`` 22
of 22 against the ``btb_1g2`` rows), in 33 minutes on 15 cores, while the
floorplan of release 3.0 was worked out beside it (a few runs of 8
threads of one to four minutes each). The synthesized netlist, final DEF
and final netlist are byte for byte those of release 2.2 (SHA-256
954459b8, 99260e1a and 5ba3fda2). Its mutant checks caught 29 of 30 and
19 of 20 in both runs, with survivors 15 and 94, and 23 set aside; the
release run's ``mutants.csv`` is the reference of ``make
mutants-compare-2.2``. Its placed DEF and global route are the inputs of
``make outline-plan``.

The target ran a second time from commit 9dd814f, whose recipe takes the
head's build folder out of the tree's environment instead of naming
``build/btb`` (commit 8391d79), with nothing else running: lock passed,
both runs ended ``SIGNOFF PASS btb_1g2: 31 passed`` (7 faults, ``record``
22 of 22) in 30 minutes, with the same three SHA-256 sums and the same
mutant verdicts. ``make outline-plan`` on its build wrote
``runs/outline_plan.rpt`` unchanged, and the release run of 3.0 and run
c1 compared with its release bars' ``mutants.csv`` ended ``COMPARE PASS``
again. That second build is the one in ``build/release22/``.

Release 2.2
-----------

Release 2.2, release 2.1's design and layout with a stronger testbench,
is commit 53c0097. It was built in a fresh clone of that commit with an
empty build folder, by one command::

    make signoff-release

It took 32 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, views, own checks              about 8      0 router markers, 8 of 8 chains, 0% SLVT
Whole sign-off                                   about 12     ``SIGNOFF PASS``, 31 passed
Release bars                                     13           ``SIGNOFF PASS``, 31 passed, 7 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 294 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 72 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

``gatesim`` ran the twelve runs of the new testbench on the synthesized and
the final netlist. The mutant check of the whole sign-off caught 29 of 30
over all modules (96.7%, floor 90%) and 19 of 20 in control logic (95%,
floor 95%), with the two survivors of ``runs/mutants.rst``. ``record``
passed against runs/signoff.csv as release 2.1 left it, which was not
written again: ``power_mw`` 42.575, ``logic_power_mw`` 6.9084, and every
bench, timing, layout and cell figure as recorded. No bench figure moved,
so nothing was renewed.

The synthesized netlist, final DEF and final netlist are byte for byte
those of the rebuild of release 2.1 below (SHA-256 954459b8, 99260e1a and
5ba3fda2), and ``rebuilt`` compared the built LEF and Liberty views with
``views/2.1/``. Nothing is pending, and ``signoff lock`` passed with the
locked empty pending list.

Earlier releases rebuilt in release 2.2's work
----------------------------------------------

Each target takes its sibling lock from its own release commit, so none
reads the head's testbench (``doc/design_review.rst``, V1). They ran one
after another from a clone of the project, ``make signoff-2.1`` from
commit fe0d436, which changed the targets, and ``make signoff-2.0`` and
``make signoff-1.1`` from commit faccb92, whose testbench differs from
every earlier release's.

``make signoff-2.1`` extracted the tree of commit a5126ab into
``build/release21/tree`` beside a lock folder with that commit's two
limits files, testbench and reference model, and a pending list of the
one row ``*``. It ran in 49 minutes, beside other runs on the same
machine::

    pass files: 0 of 5 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  faults       7 of 7 items passed, 96 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

The whole sign-off and the release bars both ended ``SIGNOFF PASS``, and
``record`` passed against 2.1's runs/signoff.csv in both. Its synthesized
netlist, final DEF and final netlist are the reference for release 2.2's
(SHA-256 954459b8, 99260e1a and 5ba3fda2).

``make signoff-2.0`` extracted the tree of commit 4981f47 beside that
commit's limits, testbench and model, with no pending list. ``signoff
lock`` passed (0 of 5 locked files missing or changed), and both runs
ended ``SIGNOFF PASS`` with 31 checks, 7 faults caught and ``record``
passing (21 of 21) against 2.0's figures, in 41 minutes. The target's own
exit status was not kept, because the script that queued the runs was
stopped while it ran, to put release 2.2's run ahead of 1.1's.

``make signoff-1.1`` extracted the tree of commit 4e51ea9 beside that
commit's ``signoff/btb.limits.toml``. ``signoff lock`` passed (0 of 1
locked files missing or changed), and both configurations passed the
whole sign-off and the release bars, in 67 minutes::

    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco: 32 passed; not applicable: antenna, levels

The release bars caught 1.0's six faults and 1.1's one, and ``record`` and
``rebuilt`` passed in all four runs.

At the head's commit ce155af, ``make release-2.0-tree`` and ``make
release-2.1-tree``, the first steps of the two targets, extracted the trees
and passed ``signoff lock`` (0 of 5 locked files missing or changed in
each), with the head's testbench 404 lines longer than theirs.

``make signoff-2.1`` ran again from a fresh clone of commit 8540856, whose
testbench is release 2.2's, alone on the machine, in 52 minutes (exit
status 0)::

    pass files: 0 of 5 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS
    PASS  gatesim      22 of 22 items passed, 393 s
    PASS  faults       7 of 7 items passed, 100 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

The two verdicts are the whole sign-off and the release bars; the lines
above them are the release bars'. ``gatesim`` ran 2.1's eleven testbench
runs on both netlists, and ``rebuilt`` and ``record`` passed in both
runs. Its synthesized netlist, final DEF and final netlist have the same
SHA-256 as the first rebuild's and release 2.2's (954459b8, 99260e1a and
5ba3fda2), and its stage figures equal run r21's (``runs.rst``). Its
mutant check, with 2.1's testbench and 2.1's limits, which hold no floor,
caught 25 of 30 over all modules and 19 of 20 in control logic: mutant 23
of the default list stayed a survivor, since the command's own proof of it
left an empty log (``runs/mutants.rst``).

Release 2.1
-----------

Release 2.1, the power recovery of the 1.2 GHz grade, is commit a5126ab.
It was built in a fresh clone of that commit with an empty build folder,
by one command::

    make signoff-release

It took 28 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, views, own checks              4.5          0 router markers, 8 of 8 chains, 0% SLVT
Whole sign-off                                   11.7         ``SIGNOFF PASS``, 31 passed
Release bars                                     12.2         ``SIGNOFF PASS``, 31 passed, 7 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 204 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  power        4 of 4 items passed, 429 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 60 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

Antenna does not apply, frozen has nothing to freeze, and levels has no
hardened block. Nothing is pending. ``rebuilt`` compared the built LEF
with both ``views/2.0/btb.lef`` and ``views/2.1/btb.lef``, and the Liberty
views with ``views/2.1/``.

The synthesized netlist, final DEF and final netlist are byte for byte
those of run p8 (``power.rst``), whose whole sign-off wrote the figures
of ``signoff.csv``, and ``record`` passed against them. An earlier
``make signoff-release`` in a fresh clone of the same commit built the
same netlists and DEF, and its whole sign-off failed ``faults`` alone,
because the machine's disk filled while the faults' copies of the project
were made. Old build folders were removed and the clone was made again,
with an empty build folder.

=============================  ==========================================
Figure                         Release 2.1
=============================  ==========================================
Logic power (goal 8.40 mW)     6.908 mW (2.0: 9.328 mW)
Power on the workload, TT      42.58 mW, leakage 1.66 mW, SRAMs 35.76 mW
Setup, func, SS                +15.4 ps
Hold, func, FF                 +9.6 ps
Setup, shift, SS               +217.4 ps
Cells, synthesis               44,537, all LVT, 193 clock gates
Cells, size check              44,520 of at most 129,000
Final standard cells           57,522, 4,217 of them hold buffers
Cell area                      10,807 um2
Wire length                    787,609 um
Static drop, VDD and VSS       0.595%, 0.534%
Timed endpoints                73,776, 1,512 of them under 14 exceptions
Mutants (all, control)         27 of 30, 19 of 20
Faults of the block            7 of 7 caught
=============================  ==========================================

Four drawn mutants survive the locked testbench. They are listed, and the
testbench is not changed for them:

* ``rtl/btb_l0.sv:109``: ``u_l0.probe_match[66]`` stuck at 0 in the OR
  that forms the level-0 probe's match entry, as in 2.0.
* ``rtl/btb_l0.sv:132``: ``u_l0.entry_t1[1356]`` stuck at 0 in its AND
  with ``clear_select``, as in 2.0.
* ``rtl/btb_l2.sv:263``: the core reset stuck at 0 as the condition of
  the reset branch of ``u_l2.bank_write23``, as in 2.0.
* ``rtl/btb_l2.sv:114``: ``u_l2.bank[2].state[0]`` stuck at 0 in
  ``state != ENGINE_READ`` of the bank's control enable. The term is
  implied by ``count != 0``, because the engine leaves ``ENGINE_READ``
  only with a request queued, and the request stays queued until the
  engine returns to it. The mutant is equivalent, so no test can catch it.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, is commit 4981f47. It was built in a
fresh clone of that commit with an empty build folder, by one command::

    make signoff-release

The command builds the layout from the RTL, runs the own checks, then the
whole sign-off of ``signoff/btb_1g2.toml`` and its release bars. It took
32.5 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, views, own checks              7.2          0 router markers, 8 of 8 chains, 0% SLVT
Whole sign-off                                   12.7         ``SIGNOFF PASS``, 31 passed
Release bars                                     12.6         ``SIGNOFF PASS``, 31 passed, 7 faults caught
===============================================  ===========  =============================================

Lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 206 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 51 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

Antenna does not apply (the kit has no antenna rules), frozen has nothing
to freeze, and levels has no hardened block. Nothing is pending.

The synthesized netlist, final DEF and final netlist are byte for byte
those of run s5 (``runs/speed.rst``), whose whole sign-off wrote the
figures of ``runs/signoff.csv``, and ``record`` passed against them.

=============================  ==========================================
Figure                         Release 2.0
=============================  ==========================================
Setup, func, SS                +28.5 ps
Hold, func, FF                 +9.9 ps
Setup, shift, SS               +155.8 ps
Cells, synthesis               43,926, all LVT
Cells, size check              43,909 of at most 129,000
Die, core                      39,116 um2, 37,392 um2
Cell area                      10,931 um2
Wire length                    769,454 um
Power on the workload, TT      45.00 mW, leakage 1.66 mW, SRAMs 35.76 mW
Static drop, VDD and VSS       0.654%, 0.688%
Timed endpoints                73,692, 1,440 of them under 14 exceptions
Mutants (all, control)         28 of 30, 19 of 20
Faults of the block            7 of 7 caught
=============================  ==========================================

Three drawn mutants survive the locked testbench. They are listed, and the
testbench is not changed for them:

* ``rtl/btb_l0.sv:109``: ``u_l0.probe_match[66]`` stuck at 0 in the OR
  that forms the level-0 probe's match entry (bit 1 of 7).
* ``rtl/btb_l0.sv:132``: ``u_l0.entry_t1[1356]`` (bit 22 of entry 29's
  t1) stuck at 0 in its AND with ``clear_select``, in the logic of
  ``u_l0.stored_t1``.
* ``rtl/btb_l2.sv:249``: the core reset stuck at 0 as the condition of
  the reset branch, in the logic of ``u_l2.bank_write23``, so that
  register loses its reset.

These are the command's descriptions (``mutants/mutants.csv`` of the
run). Why the testbench misses each was not analysed. One more mutant of the draw was proved equivalent by the command.

Release 2.0 rebuilt
-------------------

``make signoff-2.0`` ran once in release 2.1's work, from commit efa5513.
It extracted the tree of commit 4981f47 into ``build/release20/tree`` and
gave it a lock folder beside it with what was locked at 2.0: that commit's
``signoff/btb_1g2.limits.toml``, and the head's ``signoff/btb.limits.toml``,
testbench and reference model, which did not change, with no pending list.
``signoff lock`` in the tree passed (0 of 5 locked files missing or
changed), and the tree's ``make signoff-release`` ran in 48 minutes, beside
other runs on the same machine. Both runs passed::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 81 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS btb_1g2: 31 passed; not applicable: frozen, antenna, levels

The synthesized netlist, final DEF and final netlist are byte for byte
those of release 2.0's own run, and so are its figures (setup +28.5 ps,
hold +9.9 ps, 45.00 mW).

Releases 1.0 and 1.1 rebuilt
----------------------------

``make signoff-1.1`` ran once in this release's work, from the head of
commit 874ad2d. It extracted the tree of commit 4e51ea9 into
``build/release11/tree``, gave it a lock folder beside it with only
``signoff/btb.limits.toml``, and ran that tree's ``make signoff-release``
in 55.5 minutes. ``signoff lock`` in the tree passed (0 of 1 locked files
missing or changed), and both configurations passed both runs::

    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS btb_eco: 32 passed; not applicable: antenna, levels

The release bars caught 1.0's six faults and 1.1's one, and ``record`` and
``rebuilt`` passed in all four runs. The final DEF and netlist of 1.0 and
1.1 are byte for byte those of the release 1.1 run below. The same tree
with the 2.0 lock beside it fails ``signoff lock`` on four files
(``doc/design_review.rst``, S1).

Release 1.1
-----------

Release 1.1 is commit 4e51ea9. It was built in a fresh clone of that
commit with an empty build folder, by one command::

    make signoff-release

The command builds 1.0's layout, then the release 1.1 ECO on 1.0's routed
database (``runs/eco.rst``), runs the own checks on both layouts, then
the whole sign-off of each configuration and the release bars of each
(``signoff/btb.toml`` for 1.0, ``signoff/btb_eco.toml`` for 1.1). It took
60.5 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
1.0 and 1.1 layouts, views, own checks on both   7.6          0 router markers, 8 of 8 chains, parity kept
Whole sign-off, 1.0                              13.0         ``SIGNOFF PASS``, 31 passed
Whole sign-off, 1.1                              13.5         ``SIGNOFF PASS``, 32 passed
Release bars, 1.0                                13.5         ``SIGNOFF PASS``, 31 passed, 6 faults caught
Release bars, 1.1                                12.7         ``SIGNOFF PASS``, 32 passed, 1 fault caught
===============================================  ===========  =============================================

Lines of 1.1's release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  frozen       5 of 5 items passed, 269 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 78 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS btb_eco: 32 passed; not applicable: antenna, levels

1.0's release run in the same build passed 31 checks with its six faults
caught, and its figures and record equal those of the 1.0 release below.
Its committed LEF now holds the full blockage, and ``rebuilt`` passed on
it. Antenna and levels do not apply to 1.1, for 1.0's reasons. Nothing is
pending.

The final DEF and netlist of 1.1 are byte for byte those of the build of
commit c6e2513 recorded in ``runs/eco.rst``, and 1.0's are those of its
release. 1.1's figures: setup +31.8 ps (func, SS), hold +9.9 ps (func, FF),
268 cells added and none moved or removed, 382 nets rerouted, 42,965 cells
by the size check, 41.30 mW on the workload at TT, 0.587% and 0.481%
static drop.

.. image:: btb_eco_routed.png
   :alt: release 1.1 routed layout
   :width: 480

Release 1.0
-----------

Release 1.0 is commit 6c97676. It was built in a fresh clone of that
commit with an empty build folder, by one command::

    make signoff-release

The command builds the layout from the RTL, runs the own checks, then the
whole sign-off (``signoff run signoff/btb.toml``) and the release bars
(``signoff run signoff/btb.toml --release``) on the same layout. It took
30 minutes on 15 cores, with 8 threads for the flow.

===============================================  ===========  =============================================
Step                                             Minutes      Result
===============================================  ===========  =============================================
Synthesis to GDS, ECO round included             2.5          0 router markers, 0 wiring faults
Views, clock check, path report                  0.5          views built, 8 of 8 chains shift
Four-state check, level-0 unit testbench         0.3          0 of 470 samples unknown, ``BENCH PASS``
Whole sign-off                                   11.9         ``SIGNOFF PASS``, 31 passed
Release bars                                     14.9         ``SIGNOFF PASS``, 31 passed, 6 faults caught
===============================================  ===========  =============================================

Verdict lines of the two runs::

    PASS  faults       5 of 5 items passed, 58 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 211 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  faults       6 of 6 items passed, 79 s
    SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels

Three checks do not apply, with the command's reasons. ``frozen``: the
configuration freezes nothing, since the release is not an ECO of a
frozen database. ``antenna``: the kit has no antenna rules. ``levels``:
the block has no hardened partition. Nothing is pending, so
``signoff/pending`` is empty.

Figures of 1.0
~~~~~~~~~~~~~~

The netlist, DEF and every stage report of the flow are byte for byte
those of run r1 (commit df0356c) and equal in their figures to run 5, so
the layout is the one recorded in ``runs/layout.rst``. The committed views
equal the built ones (the LEF exactly, the Liberty views with no entry
that differs).

===========================  =============================================
Figure                       Release 1.0
===========================  =============================================
Setup, func, SS              +34.5 ps
Hold, func, FF               +9.9 ps
Cells, synthesis             42,779
Die, core                    39,116 um2, 37,392 um2
Cell area                    10,681 um2
Wire length                  811,080 um
Power on the workload, TT    41.24 mW, of which the SRAMs are an estimate
Timed endpoints              73,556, 1,312 of them under 14 exceptions
Mutants (all, control)       29 of 30, 19 of 20, the block's bench alone
Faults of the block          6 of 6 caught
===========================  =============================================

Not checked or estimated
------------------------

* The drc deck ran on 85 of the die's 425 windows, as in every run.
* Paths and power through the SRAMs rest on typical-only views and are
  estimates, and one set of RC rules serves both corners.
* Activity for power comes from a run without cell delays, and IR drop is
  static.
* The kit has no LVS deck, so LVS traced metal and vias to the cells' pins
  with the SRAMs as black boxes.
