Release 3.0: the compact die
============================

Release 3.0 is release 2.2's RTL, testbench, constraints and flow settings
in a die of at most 35,204.5 um2 (90% of 2.2's 39,116.2 um2), 1.48 to 1.52
wide over high with the long side north. ``git diff 53c0097 -- rtl`` is
empty. This record gives the outline, the floorplans tried (runs c1 and
c2 of ``runs.rst``), and the closure of the chosen one. Figures name the
run that made them. Release 2.2's layout is release 2.1's, so its figures
stand for 2.1's wherever the plan compares with 2.1.

Outline
-------

``make outline-plan`` reads 2.2's placed DEF, band report and global route
in the tree of commit 53c0097 (``make signoff-2.2`` builds it) and writes
``runs/outline_plan.rpt``, the arithmetic of the specification's section
Floorplan of release 3.0. On the site grid with 2.2's 2.16 um margin the
largest die within the goal and the window is 229.554 by 153.360 um
(35,204.4 um2, 1.4968:1), around a core of 4,171 sites by 552 rows
(225.234 by 149.040 um). 2.2's band of ten columns, five channels and five
back gaps fits it with channels of 11.070 um and no side margin. From 2.2's
placed area by band (north 6,837 um2, channels 2,581 um2, south 787 um2 of
cells) at one density for both bands, the north band is 54.24 um deep and
the south band 8.64 um.

The floorplan check (``make check-floorplan``) holds the die within the
goal, the width over the height between 1.48 and 1.52 with the long side
north, and every signal pin on 2.2's edge, layer and order along its edge
(``views/2.1/btb.lef``), besides the die, pins and M9 straps of
``views/3.0/btb.lef``. Its self-test fails it on release 2.2's die, on the
die turned with its long side east, on ``up_valid`` moved to the west
edge and on two north pins swapped.

Floorplans compared
-------------------

Both runs use the die, pins, grid, macro band and every flow setting of
release 3.0 and differ only in the south band's depth, so in where the
band stands. Run c1 is the depth worked out above, 8.64 um. Run c2 keeps
2.2's split of the rows beside the band (23.76 of 71.79 um to the south),
21.60 um on the band's grid, which leaves 41.28 um to the north band. The
figures of release 2.2 are from the rebuild of commit 53c0097 by ``make
signoff-2.2`` (run v22's layout again), read by the same scripts.

At placement, on placement estimates at SS with ideal clocks (``make
paths-place``, and ``check_floorplan.py`` for the density of each band:
cells and taps over the band's area free of macros, the channels' row
counting the whole band's height beside the macros):

==========================================  ===============  ===============  ===============
Figure                                      2.2 (2.1's)      c1               c2
==========================================  ===============  ===============  ===============
South band depth, um                        23.76            8.64             21.60
North band depth, um                        48.03            54.24            41.28
Utilization of the core                     65.3%            72.5%            73.3%
North band density                          60.4%            62.2%            63.2%
Channels' density                           42.7%            37.6%            45.0%
South band density                          14.3%            35.3%            46.4%
Setup WNS, TNS at SS, ps                    +33.8, 0         +22.9, 0         -62.4, -3,337.3
Level-0 next-address loop, ps               +33.7            +23.5            -57.4
Level-2 way select (SRAM read), ps          +43.5            +28.5            -44.1
Copy-A read to R1, ps                       +160.9           +108.9           +46.1
==========================================  ===============  ===============  ===============

At global route (the routing stage's first route, and ``make
groute-layers``, the length of the route guides along each layer's
direction, so a little longer than the wires):

==========================================  ===============  ===============  ===============
Figure                                      2.2 (2.1's)      c1               c2
==========================================  ===============  ===============  ===============
Edges short of tracks (overflow)            0                0                0
Tracks over the derated capacity, edges     1,686, 1,524     1,508, 1,430     3,957, 3,331
Share of the die above 100%                 1.6%             0.9%             3.6%
Router's total wire length, um              950,042          875,705          1,152,594
Guide length M2, M3, um                     279,583 416,086  262,218 393,465  293,512 450,485
Guide length M4, M5, um                     267,112 183,228  255,255 163,874  279,350 263,550
Guide length M6, M7, um                     175,926 124,614  159,964 112,920  217,472 185,944
Guide length, all layers, um                1,545,626        1,444,987        1,794,232
Setup WNS at SS after repair, ps            -7.4             +7.3             -93.7
==========================================  ===============  ===============  ===============

Run c2 shows case C3 of the design review. Its north band is 6.8 um
shallower than 2.2's, and the placer held it at 63% by putting 1,468 um2
of registers in the south band, against 364 um2 in c1, so registers of the
north band's units now sit across the macros. The loop's worst path has
14.2% of its delay in wire against 6.6% in c1 and misses by 57.4 ps at
placement, the guides on M5 to M7, the layers that cross the band, are
53% longer than c1's, and global route is 93.7 ps short after repair. It was stopped during detailed routing, since no repair of the
routed design makes up a loop that crosses the band.

Run c1 keeps level 0, the fetch-address unit and the prediction queue in
one band of 54.24 um, deeper than 2.2's, and its route guides are 6.5%
shorter than 2.2's. The rows it takes from the south leave that band at 35%,
with the update unit under the ``up_`` pins and the level-2 tables' write
side. At placement its loop and way select are 10 and 15 ps below 2.2's
(the band is 13% lower and the channels 0.9 um narrower), and after
routing both are above 2.2's (below). It was chosen, and no third
floorplan was needed.

Case C2 was not run: with the level-1 pair moved north, the north band
could not hold a 42 um macro with its gap under the ``fe_`` pins, and
with the way select out of the channels each read bit gains 40 to 80 um;
the band and its order stayed 2.2's.

Closure of run c1
-----------------

Flow (``runs.rst``, rows c1): the clock tree leaves +2.3 ps at SS and
+10.0 ps of hold at FF. Global routing has no edge short of tracks, and
after its repair +7.3 ps. Detailed routing leaves no router marker and no
wiring fault, and on the extracted wires +23.2 ps at SS and +10.2 ps of
hold at FF; the routed round changes nothing that moves either. The
downsizing stage resized no cell: the sizer's pass landed at 5.19 ps and
then 5.96 ps against its 6 ps margin, and it takes back a pass that ends
under its margin. Logic power is 6.80 mW without it, against 6.91 mW for
2.2 with 2,949 cells resized.

Known-risk paths on the final layout and its SPEF at SS (``make paths``;
2.2's by the same script on its rebuild's final DEF and SPEF), in ps:

==========================================  ============  ============
Class                                       2.2 (2.1's)   c1
==========================================  ============  ============
Next-address loop                           +5.1          +33.0
Late redirect                               +32.6         +69.4
Pair register to ``fe_`` outputs            +112.6        +110.9
FA to copy-A address                        +182.2        +223.4
FA to level-2 bank address register         +70.4         +86.0
Copy-A read to R1                           +71.7         +83.1
Level-2 way select                          +9.4          +23.2
``up_`` input capture                       +185.7        +200.6
==========================================  ============  ============

Clock trees (``make check-clocks``, on the views' SPEF): ``clk`` reaches
17,421 registers with a mean insertion delay of 283.0 ps at SS (258.9 to
302.4 ps, skew 43.5 ps) and 164.8 ps at FF (skew 29.8 ps), against 2.2's
292.3 and 171.5 ps. The port registers stand within 21.4 ps of the mean
at SS (bound 41.65 ps); the sign-off's own figure is 19.4 ps. ``reg_clk``
reaches 140 registers at 58.1 ps (SS) and 34.4 ps (FF). Hold repair
placed 3,363 buffers (2.2: 4,217).

Scan (``make check-scan``): the chains were stitched again in the new
floor order; chains 0 to 5 hold 2,489 flops and chain 6 2,487, all
inverting, and chain 7 (``reg_clk``) 140, not inverting, as in 2.2. All
eight shift.

Utilization (``make check-floorplan`` on the placed design and ``make
check-floorplan-final`` on the final one, fillers left out): 72.5% of the
core at the first placement (70.8% planned by the floorplan stage) and
74.2% at the end. At the end the north band is at 63.6%, the channels at
43.5% and the south band at 39.1%; of the 10,867 um2 of standard cells,
6,419 are registers, 57 clock gates, 2,956 logic, 1,286 buffers and
inverters, 12 delay cells and 138 taps.

Whole sign-off of run c1 (``signoff run signoff/btb_compact.toml
--record``, in the work tree at commit 2849fc7's flow files): SIGNOFF
PASS, 30 passed; setup +25.0 ps at SS, hold +9.5 ps at FF, logic power
6.799 mW (42.466 mW in all), IR drop 0.474% on VDD and 0.486% on VSS, die
35,204 um2 at 1.4968:1. Its 21 figures are the ``btb_compact`` rows of
``runs/signoff.csv``; the ``btb_1g2`` rows are as 2.2 left them. Its
mutant check caught 29 of 30 and 19 of 20 with the same verdicts as 2.2's
release run, mutant by mutant (``make mutants-compare-2.2``). The release
run from a fresh clone is in ``release.rst``.
