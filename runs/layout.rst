Routed layout
=============

Run 5 is a build of commit 82b9f63 in a fresh clone with an empty build
folder, by ``make check-clocks check-scan equivalence-route`` (3 min 35 s
on 8 threads). It repeats the layout of the working build exactly: every
stage summary below is equal in both.

.. image:: btb_routed.png
   :alt: routed layout, macro band across the middle, wiring over the logic above and below
   :width: 480

Stages
------

Setup is at the slow corner and hold at the fast corner, both in ``func``.
From the clock-tree stage on, the tree is built and propagated. Timing
after routing is on extracted wires.

===========  ==========  ========  ==========  ============  ========
Stage        Setup, ps   Hold, ps  Shift hold  Area, um2     Markers
===========  ==========  ========  ==========  ============  ========
place        +61.1       -10.3     --          24,056        --
cts          +3.5        +10.0     +9.9        24,819        --
groute       +24.7       +10.3     +10.4       24,908        --
route        +26.9       +9.9      +10.0       24,908        0
eco          +26.9       +9.7      +9.9        24,908        0
===========  ==========  ========  ==========  ============  ========

Hold at placement is timed with ideal clocks, before the tree's hold
repair. Global routing has no overflow. Detailed routing ends with no
router marker and no wiring fault, and ``check_antennas`` finds no
violation, so no diode was inserted. The ECO stage found nothing to
repair::

    eco: 0 setup ends, 0 hold ends and 0 slew or load limits fail
    eco: nothing to repair
    eco: 0 router markers, 0 wiring faults

Clock trees
-----------

``make check-clocks`` on the final DEF and its extracted SPEF:

=========================  ==============  ==============
Figure                     Slow            Fast
=========================  ==============  ==============
clk insertion delay        272.4-327.5 ps  160.8-201.3 ps
clk skew, 17,387 flops     55.1 ps         40.5 ps
clk skew, FA               30.7 ps         19.9 ps
clk skew, level 0          50.4 ps         36.8 ps
clk port registers         18.5 ps         10.6 ps
reg_clk insertion delay    75.9-76.8 ps    44.9-46.2 ps
reg_clk skew               0.9 ps          1.3 ps
SRAM clock pins            +5.3 to +30.0   -1.0 to +13.6
=========================  ==============  ==============

The port-register row is the largest offset of any of the 314 ``clk``
port registers from the mean insertion delay, against a bound of 45.5 ps.
The SRAM row gives the macros' clock pins against the same mean. The FA
has the tightest tree and level 0 the next, as the architecture plans.

Scan
----

``make check-scan`` traced and shifted every chain of ``final.v``. All
17,527 scan flops lie on exactly one chain.

=======  ========  ======  ==============  =========  ==========  ======
Chain    Clock     Length  Polarity        Compared   Mismatches  Result
=======  ========  ======  ==============  =========  ==========  ======
0 to 5   clk       2484    non-inverting   2516 each  0           pass
6        clk       2483    inverting       2517       0           pass
7        reg_clk   140     non-inverting   4860       0           pass
=======  ========  ======  ==============  =========  ==========  ======

The check is zero-delay, so it shows connectivity and cell function but
not shift timing, which the sign-off's ``shift`` mode times. It fails on
a chain whose SI pin is cut and on one whose SE pin is tied low
(``make selftest``).

Equivalence
-----------

The synthesized, placed and routed netlists each prove equal to the RTL,
the last two with ``scan_en`` held low and ``scan_out`` taken off both
sides::

    equivalence: PASS, the routed netlist equals the RTL

Hand-off views
--------------

``make views`` writes ``btb.lef``, ``btb.v``, ``btb.spef``, ``btb.sdc``,
``btb.gds`` and a timing view for each corner (``btb_slow.lib``,
``btb_fast.lib``), each timing view from a session that loads only its
own corner. The views are built, not committed, and no sign-off check
compares them yet.

Own checks on bad inputs
------------------------

``make selftest`` on run 5's layout passes 24 cases. Each bad input must
fail on the item it breaks, and the self-test also checks that this item
is the one that failed.

========================================================  ==========================  ========
Input                                                     Check                       Ends
========================================================  ==========================  ========
synthesized netlist                                       macro release stop          pass
netlist with a ``fakeram7_256x256``                       macro release stop          fail
placed design                                             floorplan check             pass
a macro turned to R180                                    macro orientation           fail
a plain flip-flop in place of a scan flop                 scan flops                  fail
``up_valid`` moved to the west edge                       pin sides                   fail
rows 5000 sites wide                                      1.5:1 outline               fail
a core 1.125 times larger each way                        utilization at 63%          fail
one macro left out                                        macro count of 12           fail
chain 7 ending on a synchronizer's first stage            chain ends                  fail
30% of cells in SLVT                                      SLVT share                  fail
same input, a new date, new content                       stage sums                  skip, skip, run
built trees                                               clock check                 pass
placed design without a tree                              clock check                 fail
a port register moved onto the clock root                 port-register skew          fail
final layout, SRAMs allowed empty                         GDS merge                   pass
final layout, no empty cell allowed                       GDS merge                   fail
RTL                                                       four-state reset check      pass
RTL whose ``rp_ack`` resets to unknown                    four-state reset check      fail
routed netlist                                            scan shift                  pass
an SI pin of chain 3 tied low                             scan shift                  fail
an SE pin of chain 5 tied low                             scan shift                  fail
========================================================  ==========================  ========
