Spare pool of release 3.1
=========================

Release 3.1 is release 3.0 with a pool of spare cells in its base layers
(specification, section Spare cells). This record gives the pool, the
layout runs that placed it and what it changed against release 3.0.

Runs
----

Run sp1 is the first layout with spares, built in ``build/s31`` from the
working tree that was then committed as 8a81ce4 (spares stage, pool check,
flow changes), with release 3.0's synthesized netlist (SHA-256 954459b8).
The closure run is the build of ``build/compact`` at commit c9ac964 with
the same flow files: its synthesized netlist, final DEF (ae459626) and
final netlist (48603793) are byte for byte sp1's, so its stage figures are
sp1's. Its whole sign-off wrote the ``btb_compact`` rows of
``runs/signoff.csv`` (``--record``). The 3.0 figures below are those of
``make signoff-3.0`` (release 3.0 rebuilt from 2849fc7 on this machine,
whose netlists and DEF are byte for byte 3.0's release run's; see
``runs/release.rst``), or of run c1, the same layout.

Each stage ran in one to two minutes on 8 threads; the flow from the
floorplan to the GDS took under 7 minutes.

==========  ======================  ======================  ======================
Stage       3.0 (c1): setup, hold   sp1: setup, hold        sp1: area, um2
==========  ======================  ======================  ======================
place       +22.9, -12.3            +38.7, -11.4            24,501
cts         +2.3, +10.0             +12.4, +10.1            25,146
groute      +7.3, +10.4             +1.9, +10.0             25,120
route       +23.2, +10.2            +17.4, +10.2            25,120
eco         +23.2, +10.1            +17.4, +10.2            25,121
downsize    +23.2, +10.1            +1.9, +10.2             25,043
==========  ======================  ======================  ======================

Setup is the flow's own WNS at SS in ps, hold its WNS at FF, at placement
with ideal clocks. Placement was judged first: +38.7 ps is 4.6% of the
period, and the global route left no edge short of tracks (1,421 tracks
over the derated capacity on 1,307 edges, against 1,508 on 1,430 in
3.0). Detailed routing left 0 markers and 0 wiring faults. The downsizing
stage resized 3,022 cells in sp1 (3.0: none, since its first pass was
taken back): it sized into the slack above its 6 ps margin, and routing
the 897 changed nets again took the flow's figure from +17.4 to +1.9 ps.

Pool
----

=========================================  =======================================
Figure                                     Run sp1 (and the closure run)
=========================================  =======================================
Clusters                                   39: north band 16, south band 8, each channel 3
Cells                                      624: 78 SDFHx1, 78 each NAND2x1, NOR2x1, INVx1,
                                           39 each AOI22x1, OAI22x1, AO21x1, OA21x2,
                                           XNOR2x1, BUFx4, TIELO, TIEHI
Area                                       78.47 um2 (north 32.2, south 16.1, channels 30.2)
Largest distance, any cell to each kind    19.4 (SDFH) to 20.5 um (TIEHI), bound 21 um
Planned change, first copy                 5.8 to 24.3 um from its taps
Planned change, second copy                12.4 to 33.2 um from its taps, bound 40 um
Pool check                                 POOL PASS after spares, place, cts, route, eco, downsize
Buffers kept by the clock stage            117 unloaded before the re-stitch kept, 99 removed
=========================================  =======================================

Power of the pool, from the whole sign-off of the closure run
(``make pool-power`` on its ``power/instances.tsv``, at the sign-off's
power corner on the workload): the 78 spare flops draw 117.5 uW, all of it
at their clock pins, and 0.2 uW of leakage; the 468 logic spares 0.5 uW of
leakage; the ties nothing. The clock tree's buffers draw 2.589 mW against
2.252 mW in 3.0's sign-off (+0.337 mW), for 78 more sinks and a tree
built anew. Logic power is 7.40 mW against 6.80 mW (limit 8.40).

Utilization (``scripts/check_floorplan.py`` notes, cells and taps over
each band's area free of macros):

==================  =====================  =====================
Band                3.0 first / final      3.1 first / final
==================  =====================  =====================
North band          62.2% / 63.6%          63.3% / 64.9%
South band          35.3% / 39.1%          37.0% / 40.0%
Channels            37.6% / 43.5%          37.4% / 42.8%
Core, with macros   72.5% / 74.2%          73.0% / 74.6%
==================  =====================  =====================

The pool is 0.40% of the core outside the macros. Standard-cell area is
10,456 um2 at the first placement and 10,998 um2 at the end in 3.1 (3.0:
10,308 and 10,867). Final standard cells, taps left out: 57,685 with the
624 spares and 3,330 hold buffers (3.0: 55,922 and 3,363).

Clock tree and SRAM hook-up
---------------------------

From ``make check-clocks`` on the final layouts, mean insertion delay of
``clk`` at SS 276.5 ps (3.0: 283.0), range 254.7 to 301.0 ps, skew 46.3 ps
(43.5); at FF 161.7 ps (164.8), skew 29.9 ps (29.8), over 17,499
registers (17,421, the 78 spare flops added). Port register skew at SS
17.7 ps (3.0: 21.4 by the same report), bound 41.65 ps. ``reg_clk`` 58.0
ps at SS with 1.0 ps skew.

The clock stage hung each SRAM on a copy of the nearest ungated leaf of
the design's own flops, 23 leaves in sp1 (27 in 3.0). Each SRAM's clock
arrival, in ps:

=====================  ==============  ==============  ==============  ==============
SRAM                   SS, 3.0         SS, 3.1         FF, 3.0         FF, 3.1
=====================  ==============  ==============  ==============  ==============
u_l1/u_copy_a_way0     315.4           295.2           178.8           169.7
u_l1/u_copy_a_way1     299.8           293.2           174.4           170.1
u_l1/u_copy_b_way0     315.3           295.1           178.8           169.7
u_l1/u_copy_b_way1     299.2           293.2           173.9           170.2
u_l2/u_bank0_ways01    297.9           274.0           167.9           158.6
u_l2/u_bank0_ways23    298.5           274.0           168.3           158.7
u_l2/u_bank1_ways01    296.6           284.3           170.4           166.9
u_l2/u_bank1_ways23    295.9           284.4           169.7           167.1
u_l2/u_bank2_ways01    314.1           276.1           177.8           161.8
u_l2/u_bank2_ways23    313.6           277.0           177.4           162.7
u_l2/u_bank3_ways01    294.9           284.5           172.3           167.0
u_l2/u_bank3_ways23    295.0           284.6           172.5           167.2
=====================  ==============  ==============  ==============  ==============

The hook-up rule is 3.0's, but the tree is new: with the pool's 78 sinks
and a new placement, every SRAM sits 6 to 38 ps earlier at SS (3 to 16 ps
at FF), from 12 to 32 ps after the registers' mean in 3.0 to -2.5 to +18.7
ps in 3.1, over a spread of 21.2 ps (3.0: 20.5 ps). An earlier SRAM clock
gives its read paths more time and its input paths less, and its own hold
on address, data and write enable more room. Sign-off hold is +9.8 ps at
FF (3.0: +9.5 ps).

Known-risk paths
----------------

Setup at SS by class, ``make paths`` on the final layouts, ps:

============================================  ========  ========
Class                                         3.0       3.1
============================================  ========  ========
next-address loop                             +33.0     +4.9
late redirect                                 +69.4     +16.7
level-2 way select                            +23.2     +5.1
copy-A read to R1                             +83.1     +70.4
FA to level-2 bank address register           +86.0     +78.4
register-port crossing, reg_clk to clk        +227.4    +82.9
============================================  ========  ========

The loop and the way select lost most of their margin in the downsizing
stage, which in 3.0 resized nothing: at the routed round sp1 stood at
+17.4 ps, and the sizing took every path it could to its 6 ps margin. The
sign-off reads setup +3.8 ps at SS (3.0: +25.0 ps). The planned change of
release 3.2 touches none of these classes: its new wires are on the
CONTROL register, the read data and the level-0 request valid.

Early sign-off of the first layout with spares
----------------------------------------------

Before closure, ``signoff run --only
equiv,rtl,gatesim,lvs,electrical,structure,crossings,slack`` (``--out
build/signoff/early31``) ran on sp1, and ``make scan-shift`` on its final
netlist. Every check passed: equiv 6 of 6 (compared with scan_en = 0), rtl
6 of 6, gatesim 24 of 24, lvs 7 of 7, electrical 13 of 13, structure 7 of
7, crossings 5 of 5, slack 36 of 36 (setup +3.8 ps at SS, hold +9.8 ps at
FF), in 4 minutes. The sign-off took the spare cells as they are: no row
had to be listed as pending. The scan shift passed on all 8 chains
(17,639 flops); the six chains of 2,500 flops no longer invert, so the
expected parities became ``nnnnnnin`` (Makefile, ``SCAN_PARITY``).

Closure
-------

The whole sign-off of the closure run ended ``SIGNOFF PASS
btb_compact``, 30 passed, with ``record`` writing the figures. Setup +3.8
ps at SS and hold +9.8 ps at FF in both modes; power 43.07 mW on the
workload, 7.40 mW of it logic; wire length 754,323 um; standard-cell area
10,860 um2 by the sign-off's count; static drop 0.674% on VDD and 0.662%
on VSS, worst at clock buffers in the first and fourth channels (3.0:
0.474% and 0.486%); port register skew 12.9 ps and clock slew 36.2 ps
(3.0: 19.4 and 35.2 ps). Against 3.0's rows of ``runs/signoff.csv`` the
setup slack moved by 21.2 ps, more than the record's 2% of the period
(16.7 ps), so the rows were renewed with ``--record``.

The release run of commit ad6e5b8 in a fresh clone rebuilt this layout:
synthesized netlist, final DEF, final netlist, final database and GDS
equal the closure run's byte for byte, and its whole sign-off and release
bars passed with ``record`` 23 of 23 (``runs/release.rst``).
