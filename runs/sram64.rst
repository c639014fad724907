Release 4.0 on one SRAM shape
=============================

Release 4.0 is release 3.2's function in release 3.0's die and pins, with
the level-2 table in sixteen ``fakeram_256x64`` macros (the specification,
Release 4.0: level 2 in 256x64 macros). It is a new layout from RTL to GDS.
Unless a line names another run, the figures come from the closure run
q13, the build of commit 9571f09 in the project's checkout, whose whole
sign-off (``make signoff``) passed its record check against the
``btb_sram64`` rows of ``runs/signoff.csv``. Those rows were recorded by
the whole sign-off of run q12, the build of commit 008c8da, which q13
repeats but for one rerouted net (Routed wiring) with the same netlist
and the same sign-off figures. The experiment runs below
(q1 to q11) were made in copies of the tree with the change that
each row names; they are listed in ``runs/runs.rst``.

Shapes
------

The memory plan's shape list (``macro_shapes`` in
``flow/btb/config.tcl``) is read by the Liberty copy script, by the layout's
macro views, by the GDS merge and by the band script, and
``scripts/check_shapes.py`` (``make check-shapes``) holds the design file,
the sign-off's ``[[macro]]`` entries, the release's views and the SDC's
SRAM derates to it. The SDC's derate takes every SRAM that is loaded
(``get_lib_cells */fakeram_*``).

``make shapes-run`` copies the kit as links with every file of the
256x128 left out (its LEF, Liberty and Verilog; the kit has no GDS of it)
and runs the release, synthesis, the floorplan and the macro band on that
copy in ``build/shapes``. Its result lines::

    shapes-check: release of 13 shapes in build/shapes/release, none of them fakeram_256x128
    shapes-check: fakeram_256x128 named in none of release.log synth.log floorplan.log macros.log macros.rpt
    shapes-check: the band placed 20 macros of fakeram_256x64

Synthesis there gave 43,851 cells and 20 macros, and its netlist equals the
head's ``build/sram64/synth.v`` byte for byte. The band script's
memory-plan check stops on a database that holds a 256x128 (the self-test
adds one instance to the floorplan stage's database)::

    macros: spare_ram_256x128 is a fakeram_256x128, which the memory plan does not use

The withdrawn-macro fault now puts a ``fakeram7_256x256`` in
``sram_256x64.sv``, which every level-1 and level-2 macro uses, and
``scripts/paths.tcl`` finds the way-select registers on the new
``u_l2/u_bank<b>_way<w>`` instances.

Floorplan and way order
-----------------------

The band keeps release 3.1's five pairs of columns and channels (channel
11.070 um, north band 54.24 um, south band 8.64 um). Each level-2 bank
takes a pair of stacks. Three orders of the ways were placed from the same
netlist (commit 9e6dbe8 with each order in the settings) and read with
``scripts/paths.tcl`` on placement estimates at SS:

=====  ====================================================  ==============  ==========  ==========
Run    Stacks, west and east of the bank's channel           Way select, ps  Loop, ps    WNS, ps
=====  ====================================================  ==============  ==========  ==========
q1     ways 0 and 1, ways 2 and 3                            +26.1           +50.6       +26.2
q2     ways 0 and 2, ways 1 and 3                            +17.2           +45.3       +17.3
q3     as q1, the lower macro mirrored to face the gap       -1.4            +0.3        -1.3
3.0    one ``fakeram_256x128`` each side (run c1 of 3.0)     +28.5           +23.5       +22.9
=====  ====================================================  ==============  ==========  ==========

The order of q1 was chosen: it reads the most way-select slack, 2.4 ps
short of 3.0's first placement. In q2 each compare of ways 0 and 1 crosses
the channel and the final pick spans the stack. In q3 the lower macros'
clock and address pins move to the band's floor, and both the way select
and the level-0 loop lost their margin; the cause was not traced
further.

The first routed layouts used the level-1 stacks' gap of 2.16 um for the
level-2 stacks too (86.16 um). Their built abstract differed from
``views/3.0/btb.lef`` in 58 lines, all on LVTN and LVTP: the abstract's
implant shapes follow the cell rows, and a 256x128 (84 um tall) of
releases 3.x had left the rows just above it free for cells. A level-2
stack is now 2 x 42 + 0.096 = 84.096 um tall and starts 0.048 um below the
band's floor, so with its halo it covers exactly the rows that the 256x128
covered. At a gap of 0.048 um (one M4 track, run q7) the router marked one
M4 spacing violation between every pair of stacked macros, eight in all,
since the macros' M4 obstructions are wide metal and need 0.072 um. With
0.096 um the routed layouts have no marker and the built abstract equals
release 3.0's byte for byte.

SRAM clocks
-----------

Releases 3.x hung each SRAM clock pin on a copy of the nearest ungated
leaf buffer, driven from the leaf's own input. On 4.0's first routed
layout (run q4) the SRAM clock pins were the latest clock pins of the
design at the clock tree (up to 365.7 ps at SS on placement estimates,
``u_l2/u_bank2_way3``), and the way select ended 10.6 ps short after the
routed round, with the SRAM clock 73.7 ps after the capturing register's::

    337.7  337.7   clock network delay (propagated)
     0.0   337.7 ^ u_l2/u_bank0_way0/u_ram/clk (fakeram_256x64)
     ...
   264.0  1097.0   clock network delay (propagated)      u_l2/f3_t1[12] behind u_result_gate
   -10.6   slack (VIOLATED)

The copy of a leaf master (``BUFx4`` or ``BUFx6f``) drove the macro's
clock pin and its wire in 43 ps, and the nearest leaf of
``u_l2/u_bank0_way0`` sat on a branch that the tree builder had padded
with two leaf buffers in series. The changes below were tried from the
same placement, except q11 and q12, which have 4.0's final band. The q4b
row is the clock tree stage's figure: the leaves' inputs all arrived
within 286 to 297 ps, so choosing by arrival only lengthened the wires,
and the SRAMs stood 30.6 to 67.5 ps after the registers' mean.

=====  =========================================================  ===========  ===========================
Run    SRAM clock buffer                                          Routed WNS   Worst port register to mean
=====  =========================================================  ===========  ===========================
q4     copy of the nearest leaf, on the leaf's input              -10.6 ps     not measured
q4b    copy of the leaf within 40 um whose input arrives first    -42.0 ps     not measured
q5     ``BUFx12f`` on the leaf's input                            +8.7 ps      not measured
q6     ``BUFx12f`` one level above the leaf                       +20.1 ps     not measured
q11    as q6, band of 4.0                                         +34.5 ps     42.3 ps, ``u_fa/fa[4]``
q12    as q11, and the driver of that level sized to ``BUFx12f``  +23.1 ps     12.8 ps
=====  =========================================================  ===========  ===========================

In q11 three SRAM buffers hung on ``clknet_4_0_0_clk``, which a ``BUFx4``
drives, and its delay rose to 51.7 ps with a 63.7 ps slew. The FA's
branch below it came in late, and ``make check-clocks`` failed the port
register bound of 41.65 ps by 0.6 ps. q12 sizes that driver up, and the
FA's skew fell from 45.2 to 14.6 ps. A trial on the leaf's input with the
band of 4.0 (run q10) stopped at the pool check after the clock tree,
because a setup repair had put an inverter pair on a spare flop's chain
net, which the pool check does not accept (Open items).

``make sram-clocks`` gives each SRAM's clock arrival and the worst hold
slack of its inputs (address, data, write and chip enables) at the first
clock tree of q12, on placement estimates:

====================  ============  ============  ============  ============
SRAM                  SS, ps        to mean       FF, ps        FF hold, ps
====================  ============  ============  ============  ============
u_l1/u_copy_a_way0    272.8         -32.1         164.0         25.1
u_l1/u_copy_a_way1    276.2         -28.7         167.7         20.5
u_l1/u_copy_b_way0    273.1         -31.8         164.3         16.4
u_l1/u_copy_b_way1    275.0         -29.9         166.6         18.0
u_l2/u_bank0_way0     286.2         -18.8         174.7         15.9
u_l2/u_bank0_way1     294.6         -10.3         183.1         12.9
u_l2/u_bank0_way2     286.5         -18.4         175.1         14.9
u_l2/u_bank0_way3     294.8         -10.1         183.4         12.2
u_l2/u_bank1_way0     294.6         -10.3         180.7         11.0
u_l2/u_bank1_way1     290.9         -14.0         177.2         19.4
u_l2/u_bank1_way2     275.8         -29.1         167.0         13.0
u_l2/u_bank1_way3     290.7         -14.2         177.1         20.3
u_l2/u_bank2_way0     286.2         -18.7         169.5         15.9
u_l2/u_bank2_way1     282.6         -22.3         166.7         10.0
u_l2/u_bank2_way2     287.9         -17.0         171.3         17.8
u_l2/u_bank2_way3     282.4         -22.6         166.5         12.3
u_l2/u_bank3_way0     295.4         -9.6          178.8         16.0
u_l2/u_bank3_way1     295.3         -9.6          179.2         20.1
u_l2/u_bank3_way2     295.6         -9.3          179.1         15.6
u_l2/u_bank3_way3     295.4         -9.5          179.4         17.3
====================  ============  ============  ============  ============

The registers' mean is 304.9 ps at SS and 179.7 ps at FF. The SRAM input
hold class is the block's largest hold class, and its worst figure is
+10.0 ps at FF (``u_l2/u_bank2_way1``, ``wd_in[22]``) after the clock
stage's hold repair to its 10 ps margin. An earlier SRAM clock gives the
read paths more time and the input paths more hold.

Downsizing
----------

With the sizing of 3.1 to a 14 ps margin (run q8), the downsizing stage
resized 4,197 cells and routed 1,230 nets again, and setup fell from the
routed round's +34.5 ps to -18.7 ps on one path: a resized driver of a
65 um net with 22 loads (``rebuffer11222``, ``BUFx5`` to ``BUFx3``, 106 ps)
whose net was laid anew. The stage now repairs the failing paths after its
routing (the hook of the routed round, few cells only), which brought q8
to +0.8 ps, for 1.3% of the design's power at SS. Without the sizing (run
q9, same layout) the block keeps +34.5 ps at the routed round and the
sign-off read setup +40.8 ps, hold +8.8 ps, power 49.623 mW (logic 7.645
mW) and IR drop 0.843%. Release 4.0 therefore sizes nothing after routing
(``downsize_percent`` 0), and the plan's +10 ps and the power goal both
hold.

Routed wiring
-------------

The first CI trial (commit 91b2e51) failed at its flow check: the routed
round of q12 left one wiring fault, which the router does not count as a
marker and the sign-off's routing and LVS checks passed::

    Loop net127 M3 (73.269, 133.452)
    eco: 0 router markers, 1 wiring faults
    check_flow: wiring faults 1, FAIL

``net127`` is a branch of the scan enable's tree, driven by an
``INVx11`` that the round's hold repair touched. The routed round now
routes the nets of any wiring fault again from scratch, before the fill,
as it does for the nets of router markers. Routed again after the fill,
with the fill in place or removed, the same net ended open at the
driver's M1 pin, so the fill comes after. In q13 the round reads::

    Loop net127 M3 (73.269, 133.452)
    eco: 0 router markers, 1 wiring faults
    eco: pass 1 routes 1 nets of wiring faults again
    eco: 0 router markers, 0 wiring faults

The final netlist of q13 equals q12's, its DEF differs in that net's
wires, and its whole sign-off read the same figures.

Sign-off
--------

The whole sign-off of q12 (``signoff run signoff/btb_sram64.toml
--record``) ended as below, and q13's (``make signoff``) passed the same
checks and the record check, 31 in all, with the same figures::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 197 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  ir           2 of 2 items passed, 607 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 125 s
    SIGNOFF PASS btb_sram64: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ================  ======================
Figure                          4.0 (q12, q13)    3.2 (release run)
==============================  ================  ======================
Setup at SS, hold at FF         +29.2, +10.4 ps   +3.8, +9.8 ps
Port register skew (sign-off)   12.4 ps           12.9 ps
Clock slew (TT)                 35.2 ps           36.2 ps
Static IR drop, VDD and VSS     0.63%, 0.75%      0.674%, 0.662%
Power on the workload           49.389 mW         43.07 mW
Macros' part                    42.085 mW         35.667 mW fixed part
Logic power (power - fixed)     7.411 mW          7.40 mW
Leakage                         2.68 mW           1.66 mW
Synthesized standard cells      43,831            44,520 (3.1)
Wire length                     751,610 um        754,416 um
Router and DRC markers          0, 0              0, 0
==============================  ================  ======================

The logic power goal is measured against 4.0's fixed part, 41.978 mW. The
macros' part in the power report (42.085 mW) holds the twenty macros'
full-rate estimate, 39.40 mW, and their Liberty leakage. The leakage
figure counts the macros' Liberty leakage too, 2.58 mW for twenty
against 1.55 mW for twelve. The drop is worst on VSS. Known-risk paths
(``make paths``, SS): the level-0 loop +25.5 ps, the way select +23.1 ps,
copy-A read to R1 +140.6 ps, the late redirect +60.8 ps, on the flow's
extraction.

Early sign-off
--------------

On the first placed database (run q1), ``signoff run --early
build/sram64/place.def``::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  19 of 19 items passed, 118 s
    PASS  exceptions   3 of 3 items passed, 118 s
    PASS  sdc          23 of 23 items passed, 118 s
    SIGNOFF PARTIAL btb_sram64 (not signed off): 4 passed; not applicable: lock

On the first routed layout with the hook-up of run q6, ``--only
equiv,rtl,gatesim,lvs,routing,slack,ir,rebuilt`` with power, goals and the
layout checks beside them, in its own ``--out``: 17 items passed, and two
failed. ``rebuilt`` found the abstract's implant shapes above (the cause of
the 84.096 um stack), and ``goals`` had no bench figures, since the bench
was not in the run. Its figures: setup +20.1 ps, hold +8.4 ps, power
49.797 mW, logic power 7.819 mW.

Testbench
---------

The bench is release 3.2's patched bench with checks added and none
dropped or loosened. Its difference from 3.2's patched bench (commit
20b54c8) touches ``tb/btb_tb.sv`` alone, 78 lines added and 4 changed:

* The random register traffic takes CONTROL bit 3 from the word it already
  draws, so about half of its CONTROL writes set L0_ALLOC_OFF, and the
  ``registers`` run starts its random traffic with CONTROL at 0xF.
* Each run logs its CONTROL writes that set bit 3, the cycles with the bit
  set and the pair requests that probed in the cycle of a write that
  flipped it, all from the model.
* The ``corners`` run gains a level-0 step that rewrites every entry with
  its key and targets bit-inverted, walks the chain and sweeps.

=================  =========================  ===========================
Run                CONTROL writes with bit 3  Cycles with bit 3 set
=================  =========================  ===========================
random, seed 1     0 of 13, now 2 of 6        0, now 16,194
random, seed 2     2 of 12, now 3 of 10       6,351, now 9,724
random, seed 3     1 of 11, now 5 of 9        5,882, now 21,008
registers          none, now a write of 0xF   2,139, now 6,881
=================  =========================  ===========================

Every run passes, with the bit set for these stretches.

Mutants
-------

4.0's draw (the default seed) has 30 mutants, 20 in control logic, and the
bench catches all of them, 30 of 30 and 20 of 20, with lines and branches
at 100% (483 and 207). The tool proved three drawn mutants equivalent and
set aside bank 2's ``state[0]`` stuck at 0 in the engine's clock enable,
the case of ``make prove-l2-enable``, which is ported to the 256x64
macros and proves again in 8 s (its failing case ends in a counterexample
at step 3). No survivor of 4.0's draw needed an answer.

Two more draws were run to look for weak spots. Seed 12's number 29, a
level-0 tag bit stuck at 0, survived, because the corners run's keys left
tag bits 15:11 and 3:2 at zero; the inverted-key step above catches it,
and seed 12 went from 29 to 30 of 30. Two survivors remain and are argued,
not proved, to change no output: seed 11's number 30 (``!write_select[k]``
stuck at 1 in level 0's probe match, which the level-0 unit testbench
catches) and seed 12's number 101 (bank 0 way 3's chip enable stuck at 1,
which changes only the macro's idle read data). Seed 12's control logic
stands at 19 of 20, on the 95% floor.

Seven hand-made mutants of the per-way write (a way's write enable stuck,
two ways written, the scrub missing way 3, ways' read data swapped, data
taken a state early, the replacement way ignored, an invalidate writing the
entry) each fail 6 to 10 of the 12 runs, or the reset and random runs for
the scrub.

Open items
----------

* The pool check refuses an inverter pair on a spare flop's chain net,
  which a setup repair inserted in trial q10 (``BUFx12f`` on the leaf's
  input with 4.0's band). It did not occur in q12.
* The random traffic never has a pair request probe in the cycle of a
  write that flips bit 3, or the cycle after; only the ``fetch`` run's
  directed trials cover that rule.
* Seed 11's number 30 and seed 12's number 101 are argued equivalent, not
  proved.
