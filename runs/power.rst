Power recovery, release 2.1
===========================

Release 2.1 takes the logic's power on the workload from 9.33 mW to
6.908 mW, under the 8.40 mW goal, with release 2.0's function, latencies,
constraints, die and pins. Every figure below is the sign-off's power
check (``signoff run signoff/btb_1g2.toml --only power,goals`` with its own
``--out``, or the whole run where named): mode ``func``, TT, the
``workload`` test from 0 over its whole 3093.3 ns, with
``logic_power_mw`` = ``power_mw`` - 35.667 mW. The breakdowns come from
``make power-breakdown`` on each run's ``power/instances.tsv`` and
activity.

Release 2.0, the baseline
-------------------------

Run p0 is the sign-off's power check on release 2.0's layout, rebuilt by
the head's flow from the same inputs as commit 4981f47: 44.995 mW,
``logic_power_mw`` 9.3284, ``workload_ns`` 3093.3. Its standard cells and
the SRAMs' Liberty part (mW):

======  =====  =========  =====  =======  =====  =====  ======
Unit    Clock  Registers  Hold   Buffers  Logic  SRAM   Total
======  =====  =========  =====  =======  =====  =====  ======
u_fa    0.006  0.303      --     --       --     --     0.309
u_l0    0.045  0.266      --     --       --     --     0.311
u_l1    0.021  0.250      --     --       --     0.527  0.798
u_l2    0.020  0.465      --     --       --     1.114  1.599
u_pq    0.034  1.319      --     --       --     --     1.353
u_upd   0.007  0.256      --     --       --     --     0.263
u_regs  0.000  0.540      --     --       --     --     0.540
top     3.249  0.008      0.228  1.342    0.876  --     5.703
Total   3.382  3.406      0.228  1.342    0.876  1.641  10.875
======  =====  =========  =====  =======  =====  =====  ======

The netlist is flat, so only flops, clock gates and SRAMs keep a unit's
name. The tree, repair and hold buffers and most logic count under top.

* 16,776 of the 17,421 flops on ``clk`` (96.3%) sat behind a clock gate,
  but 1,544 flops were clocked in more than 90% of cycles and drew
  2.59 mW, against 0.69 mW for the other 15,904.
* The clock tree drew 3.37 mW, 2.93 mW of it in the 320 cells that toggle
  at the full clock rate. The gated branches' 1,916 cells drew 0.44 mW.
* 1,408 flops were clocked in more than 90% of cycles while their output
  toggled in under 5% of them, 1.92 mW in all. The event counters (272
  flops, 0.41 mW, 0.0009 toggles a cycle) and the level-0 valid bits (96,
  0.14 mW) had no gate. The 46-bit address registers of the pipeline were
  gated by their stage's valid, which is high in 96% of cycles, while only
  bits 7 to 12 of the address toggled on the workload.

Steps and their gains
---------------------

Each step is judged on its own layout after the clock tree with the
project's estimate (``make power-estimate``, placement estimates), then on
the sign-off's power check of its final layout.

=====  ====================================================  ==========  ==============  ======  ==========
Run    Step                                                  Estimate,   Logic, mW       Total,  Setup, ps
                                                             CTS, mW                     mW
=====  ====================================================  ==========  ==============  ======  ==========
p0     release 2.0's layout                                  9.259       9.328           44.995  +28.5
p1     registers that held under an enable gated (cd03389)   7.739       7.965 (-1.363)  43.632  --
p2     upper address bits gated (e57fe7b)                    6.904       7.253 (-0.712)  42.920  --
p3     setup repair kept to failing paths                    --          --              --      -52.7 flow
p4     gated roots sized down, chains in floor order         6.889       7.133 (-0.120)  42.800  --
p2d    downsizing on p2's layout, 15 ps margin               --          7.119 (-0.134)  42.786  --
p5     p4 with update port delay cells, downsizing at 6 ps   6.750       6.983 (-0.150)  42.650  +9.5
p6     p5 without the sized-down roots                       --          7.080           42.747  +8.1
p8     p6 with the scan enable's tree repaired, release      6.752       6.908           42.575  +15.4
=====  ====================================================  ==========  ==============  ======  ==========

Setup is the sign-off's at SS where it was run, and a dash marks a figure
that was not measured. Runs p1 to p8 are rows of ``runs.rst``. Step p1 is
the largest: the counters, the register read data, the level-0 valid
bits, write slot and pointer, the level-2 banks' queue, engine and SRAM
row, and the update unit's copy-A row each got a gate, 42 new gates in all
with p2 (Lubango-BTB specification, Clocks, scan and clock gating).
Registers clocked in over 90% of cycles whose output toggles in under 5%
of them fell from 1,408 flops (1.92 mW) to 535 (0.61 mW), and the clock
tree's full-rate cells from 320 to 188, 2.00 mW against 2.93.

Step p3 ran the setup repair of placement, the clock tree and routing with
the router's option that keeps it to failing paths. It saved 911 cells
but left placement at -134 ps and the routed design at -52.7 ps, so the
step was dropped and the repair is as in 2.0.

Step p4's sized-down roots were taken back in p6. Swapped after the tree
was built, they left the level-0 entries' branches up to 46 ps late at SS,
the skew over all registers at 100 ps and the mean insertion delay 25 ps
over 2.0's, for a gain on branches that are seldom enabled.

The downsizing stage first tries to lift the worst path to its margin and
takes every change back when it cannot, so it acts only at a margin that
the layout can reach. At 6 ps it resized 2,926 cells on p5, none on p6
(the routed round left +4.1 ps there) and 2,949 on p8, where the worst
path went from +2.1 to +5.1 ps on the flow's extraction. The routing of
the changed nets cost 3 to 4 ps in p2d and p5.

Runs p6 and p7 failed the sign-off's ``electrical`` check on the scan
enable's tree: up to 0.39 ns of slew at SS against 0.32 ns on SE pins and
buffers of the tree. Both modes hold ``scan_en`` constant, so the flow's
timer saw no slew there, and repair after placement had sized and
rebuffered the tree. From p8 on, the tree is kept from repair after
placement, and the routed round times it with the case analysis lifted
and repairs it (58 failures before, 0 after).

Cells that layout adds
----------------------

``make cell-classes`` sorts every standard cell that the final netlist
has and synthesis did not by the name that the adding step gave it and,
for hold buffers, by the path it sits on. Release 2.0 grew from 43,926
cells after synthesis to 57,483, with 4,262 hold buffers, and release 2.1
from 44,537 to 57,522, with 4,217. Cell area went from 10,931 to
10,807 um2.

===========================  =========  ======  =========  ======
Class                        2.0 cells  2.0 uW  2.1 cells  2.1 uW
===========================  =========  ======  =========  ======
Clock tree buffers           2,087      3,030   2,044      2,030
SRAM clock buffers           12         219     12         209
Setup repair, buffers        5,916      963     5,282      837
of these behind ``fa``       759        357     620        337
Setup repair, logic rebuilt  3,200      272     4,053      342
Hold repair                  4,262      228     4,217      170
on the update port           416        127     113        36
into SRAM pins               2,676      65      3,314      63
flop to flop                 561        28      193        37
scan chains                  473        6       349        10
Update port delay cells      --         --      113        31
Redirect hold delay          27         38      46         63
Port buffers                 390        99      390        88
Slew repair                  44         7       28         3
All added                    15,938     4,856   16,185     3,773
Final standard cells         57,483     9,234   57,522     6,815
===========================  =========  ======  =========  ======

Power is the sign-off's per instance (runs p0 and p8), and the hold rows
below their class count buffers by the path they sit on. The final
netlist's power includes the synthesized cells.

Each class and what was done at its cause:

* Hold delay on the update port. The port's inputs have a 0 ps minimum
  delay, and the capture registers sit behind the capture gate, whose
  clock arrives after the tree's mean. Hold repair strung four to six BUFx2
  on each bit, and these bits are busy on the bench's traffic (0.28
  toggles a cycle). One HB4xp67 delay cell per bit now comes first.
* Hold delay into the SRAMs. The macros' Liberty asks 50 ps of hold on
  address, data and write enable, and their clock pins hang a leaf below
  the registers that drive them. This is the largest class by count, but
  those nets are quiet, so it costs area rather than power. It stays.
* Scan-shift hold. After the tree the chains are stitched along it, and
  links between sibling leaves now follow the flops' order on the floor.
  Links inside one leaf never needed a buffer. The chains' hold buffers
  went from 473 to 349.
* Setup repair on paths that already meet. Keeping the repair to failing
  paths saved cells but missed timing by 52.7 ps (p3), so it was dropped.
* The fetch address's fanout to the 96 level-0 compares (620 buffers,
  0.34 mW on 2.1). A copy of ``fa[15:0]`` for each quarter of the table
  would save most of these buffers, but the 48 added flops are clocked in
  every cycle (about 1.5 uW each) and the change moves the level-0 loop.
  It was not made.
* The level-0 hit's seven-inverter chain to the FA selects (about 145 ps
  in 2.0). A copy of the hit's last OR for each group of selects would
  give back most of it. It was not made, as in 2.0, and the loop meets.
* The gated branches' root buffers are all BUFx12f, the tree's root size,
  and many drive a few loads. Sizing them down after the tree (p4) cost
  skew and was taken back (p6). Most of them are behind seldom-enabled
  gates, where their size costs no power.

The project's estimate against the sign-off
--------------------------------------------

``make power-estimate`` simulates the bench on a stage's netlist and sets
every pin's activity, clock pins included, in an analysis session with no
clock. Storage that no reset reaches starts at zero. On release 2.0's
routed layout (``eco.spef``) it read 9.394 mW of logic against the
sign-off's 9.328 mW, 0.7% high: clock 3.437 against 3.38 mW, sequential
3.411 against 3.41 mW, combinational 2.445 against 2.45 mW. The rest is
the macros' pin and output-net power and the flow's extraction, which has
9% more wire capacitance than the sign-off's. With random start values it
read 9.74 mW, because reads of unwritten SRAM rows then toggle.

On release 2.1's routed layout (its own extraction after downsizing) it
read 6.955 mW against the sign-off's 6.908 mW. At the clock tree stage,
with placement estimates, it read 9.259 mW for 2.0 and 6.752 mW for 2.1.

Second traffic
--------------

The bench's ``random`` test (43,233 ns) on the project's estimate, on the
routed layouts with the flow's own extraction and on the clock tree stage
with placement estimates. The criterion is that 2.1 draws less than 2.0.

=========================  ===============  ===============
Layout                     2.0, logic, mW   2.1, logic, mW
=========================  ===============  ===============
Routed (2.0 p0, 2.1 p8)    11.686           9.818
Clock tree (2.0, 2.1 p8)   11.308           9.523
=========================  ===============  ===============

2.1 draws 1.87 mW (16%) less on the routed layouts, against 2.39 mW less
on the workload (the estimate's 9.394 and 6.955 mW). Random addresses
change the upper address bits more often, so those gates open more, and
the combinational logic's share is larger on this traffic.

Release 2.1
-----------

Release 2.1 is the layout of run p8 (commit 760934a, the views of
commit 1bd68d6's build). Its whole sign-off ended ``SIGNOFF PASS`` with
30 checks passed and was recorded in ``signoff.csv``:

    PASS  power        4 of 4 items passed, 547 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=42.575 ... logic_power_mw=6.9084
    SIGNOFF PASS btb_1g2: 30 passed; not applicable: frozen, antenna, levels, record

======  =====  =========  =====  =======  =====  =====  =====
Unit    Clock  Registers  Hold   Buffers  Logic  SRAM   Total
======  =====  =========  =====  =======  =====  =====  =====
u_fa    0.008  0.251      --     --       --     --     0.259
u_l0    0.051  0.119      --     --       --     --     0.170
u_l1    0.010  0.200      --     --       --     0.526  0.736
u_l2    0.046  0.343      --     --       --     1.115  1.504
u_pq    0.044  0.862      --     --       --     --     0.906
u_upd   0.010  0.216      --     --       --     --     0.226
u_regs  0.019  0.082      --     --       --     --     0.101
top     2.240  0.008      0.170  1.189    0.946  --     4.553
Total   2.427  2.082      0.170  1.189    0.946  1.641  8.455
======  =====  =========  =====  =======  =====  =====  =====

=============================  ==============  ==============
Figure                         Release 2.0     Release 2.1
=============================  ==============  ==============
Logic power (goal 8.40 mW)     9.328 mW        6.908 mW
Power on the workload, TT      44.995 mW       42.575 mW
Clock, sequential, comb.       3.38, 3.41,     2.43, 2.08,
                               2.45 mW         2.31 mW
Leakage                        1.66 mW         1.66 mW
Flops behind a gate, ``clk``   96.3%           99.4%
Clock tree, full-rate cells    320, 2.93 mW    166, 1.90 mW
Idle registers                 1,408, 1.92 mW  535, 0.61 mW
Setup (SS), hold (FF)          +28.5, +9.9 ps  +15.4, +9.6 ps
Final standard cells           57,483          57,522
Hold buffers                   4,262           4,217
Cell area                      10,931 um2      10,807 um2
=============================  ==============  ==============

The logic's power is 25.9% under 2.0's. Setup slack fell from +28.5 to
+15.4 ps with 2.0's constraints, uncertainty and derates. The worst path
is still the level-2 way select from an SRAM, which no new gate touches,
so the loss comes from the layout around it (runs p2 to p8 read +13.6 to
+2.1 ps there on the flow's extraction). The downsizing first lifted it
from +2.1 to +5.1 ps.

Not done or not checked
-----------------------

* The SRAM-fed result registers (``u_l1/r1_t1``, ``u_l1/f4_t2``,
  ``u_l2/f3_t1``), the fetch address and the block-1 address are still
  clocked in most cycles with few toggles (about 0.3 mW). Their data comes
  through the worst paths of the design, the level-2 way select and the
  level-0 loop, where a compare ahead of a gate's enable does not fit.
* The delay cells were not used for hold repair at large. The platform
  bars the ``*xp*`` cells, and their pin access in routing was checked only
  for the 113 on the update port.
* The estimate and the sign-off count no glitch power.
