Lubango-BTB integration notes
=============================

Lubango-BTB is the branch target buffer of the server core. Every cycle it
predicts two fetch blocks from a 96-entry level-0 table in flip-flops,
checks each prediction against a two-copy level-1 table and a four-bank
level-2 table held in 20 SRAM macros (12 up to release 3.2), and corrects
the fetch stream by an override when a check disagrees. Resolved branches
from the branch unit train all three levels. The block is one flat hard
macro on ASAP7 with a 10 ns register port clock ``reg_clk``. Releases 1.0
and 1.1 are closed at 909 ps (1.1 GHz) on ``clk``, and release 2.0 at 833
ps (1.2 GHz) for the faster speed grade, in the same outline and pins. The
chip carries 64 instances, one per core.

The figures below come from run r1, a build of a clean checkout of commit
df0356c, or from the whole sign-off run of r1, which ended
``SIGNOFF PASS`` with 28 checks passed. Release 1.0 (commit 6c97676) was
built from the same RTL and flow settings into the same layout, and its
sign-off gave the same figures (Release 1.0 record). Release 1.1 adds one
register by a functional ECO on that layout. Its differences are given in
section Release 1.1, and every other figure holds for both releases.
Release 2.0 is a new layout, and section Release 2.0 gives what changes
for the chip and its own figures. Release 2.1 is 2.0's footprint with less
power, and section Release 2.1 gives its changes. Release 2.2 is release
2.1 with a stronger testbench and changes nothing for the chip (section
Release 2.2).
Release 3.0 is release 2.2's design in a die 10% smaller, with new pin
positions and new views; section Release 3.0 gives what the chip must
change. Release 3.1 is release 3.0 with a pool of spare cells for
metal-only changes, in the same abstract with new timing views (section
Release 3.1).
Release 3.2 is release 3.1 with CONTROL bit 3, L0_ALLOC_OFF, added in the
metal layers alone, in the same abstract with new timing views (section
Release 3.2).
Release 4.0 is release 3.2's function with the level-2 table in sixteen
256x64 macros, a new layout in the same abstract with new timing views
(section Release 4.0).
Release 4.1 is release 4.0 with ``up_ready`` low from the edge at which a
core reset takes effect, a new layout in the same abstract with new timing
views (section Release 4.1).

Views
-----

You build the views with ``make views``, with the tools and ``FLOW_HOME``
set up as the project README describes (section Using the project). The
target runs the flow as far as the final layout if it is not built yet, and
then writes the views from the final database into the build folder's
``views/`` (``build/sram64/views/`` at the head). Releases 3.0 and 3.1 built
into ``build/compact/``, release 3.2 into ``build/eco32/`` and releases up
to 2.2 into ``build/btb/``.

=====================  =====================================================
File                   Contents
=====================  =====================================================
``btb.gds``            layout, with the SRAM cells empty (20 from release 4.0, 12 before) because the kit's macros have no layout
``btb.lef``            abstract
``btb.v``              routed netlist, with the scan chains stitched
``btb.spef``           parasitics of the routed wires
``btb_func.sdc``       constraints of mode ``func``, written by the timer
``btb_shift.sdc``      constraints of mode ``shift``, written by the timer
``btb_slow.lib``       timing view at SS, 0.63 V, 100 C
``btb_fast.lib``       timing view at FF, 0.77 V, 0 C
=====================  =====================================================

The timer writes both SDC files with each budget as a number, so they
stand alone and source nothing from the flow. Each Liberty view is written
in a session that loads only its own corner. Its arcs are modelled without
the input driving cell, so no input buffer is counted into them, and both
views carry the insertion delay of ``clk`` and ``reg_clk`` as clock-tree
path arcs. Each clock-to-output arc is given twice, and the group with an
``sdf_cond`` holds the early times. Paths through the SRAMs rest on the
macros' typical-only timing views and are estimates at both corners.

The LEF and both Liberty views of each release are also committed, in
``views/1.0/``, ``views/1.1/``, ``views/2.0/``, ``views/2.1/`` and
``views/3.0/``, and the Liberty views of releases 3.1, 3.2, 4.0 and 4.1 in
``views/3.1/``, ``views/3.2/``, ``views/4.0/`` and ``views/4.1/`` (their
abstract is 3.0's), each
with a header that names ``make views``. The whole sign-off compares them
with the views just built, and ``make views-commit`` renews them after a
change of the layout. GDS, SPEF and netlists are not committed.

Outline and pins
----------------

The die is 241.056 x 162.270 um (39,116 um2) with its origin at the lower
left corner, and the core is 236.736 x 157.950 um inside a 2.16 um margin
on every side (abstract of run r1). The abstract is ``CLASS BLOCK`` with
no ``SYMMETRY`` statement. Each pin is 0.024 um wide and reaches 0.084 um
in from the die edge. Outside the spans below the edges carry no pins, and
the pin placer keeps 5 um clear at each corner.

=====  ==================================================  =====  =====  =======================
Edge   Ports                                               Pins   Layer  Span along the edge, um
=====  ==================================================  =====  =====  =======================
North  ``fe_*``, ``clk``, ``rst_n``                        190    M5     x 60.048 to 180.456
South  ``up_*``                                            130    M5     x 24.144 to 216.936
West   ``rp_*``, ``reg_clk``, ``reg_rst_n``                85     M4     y 102.672 to 126.600
East   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    17     M4     y 92.208 to 157.224
=====  ==================================================  =====  =====  =======================

The fetch pins are centred over the level-1 macros, under which the
fetch-address logic sits, and the update logic lies along the south edge.
Orient each instance with its north edge toward the fetch unit and its
south edge toward the branch unit, since the ``fe_`` and ``up_`` budgets
below are spent on those wires.

Power grid and routing over the block
-------------------------------------

Inside the block, signals route on M1 to M7. The grid has M1 and M2 rails,
M5 and M6 straps on a 5.4 um pitch, and M8 and M9 straps 1.6 um wide. The
M9 straps run north to south and are the block's supply pins, 22 shapes of
each rail. Each rail repeats every 10.8 um, and the two rails alternate
5.4 um apart. The offsets below are from the west edge in orientation R0,
in the abstract of run r1.

=====  ==================  ========  ========  =====================
Rail   First shape, x um   Pitch     Width     Extent, y um
=====  ==================  ========  ========  =====================
VSS    3.36 to 4.96        10.8 um   1.6 um    1.560 to 160.119
VDD    8.76 to 10.36       10.8 um   1.6 um    2.151 to 160.119
=====  ==================  ========  ========  =====================

The top-level grid must meet these pins with M9 straps on the same 10.8 um
pitch per rail. Choose the x origin of each instance so that the pin
centres (4.16 um + k x 10.8 um for VSS and 9.56 um + k x 10.8 um for VDD,
k from 0 to 21) fall on top-level straps of the same rail. The block's M8
straps run east to west across the whole core, so the top-level M8 grid
must stop at the outline.

The abstract obstructs M1 to M7 over the whole outline, so no top-level
wire on those layers enters the block. Each signal pin is cleared by one
track pitch on each side and inward from the edge, so a top-level wire
reaches it from outside on its own layer (M4 on the east and west edges,
M5 on the north and south edges). You need no routing blockage of your
own over the block. On M8 and M9 the block holds only its straps, about 31% of the core on each layer, and
top-level signals may cross the block on M8 and M9 between the straps,
spaced from them by the layers' rules. Coupling to such wires is not in
the block's timing views, which were extracted with nothing above it.

Clocks
------

Insertion delay from the clock pin to the registers, from
``make check-clocks`` on the final layout of run r1:

===========  ======  =========  ===============  =====  =====  ==============  ============
Clock        Corner  Registers  Insertion delay  Mean   Skew   Port registers  Worst offset
===========  ======  =========  ===============  =====  =====  ==============  ============
``clk``      SS      17,387     272.4 to 327.5   295.7  55.1   314             18.5
``clk``      FF      17,387     160.8 to 201.3   175.7  40.5   314             10.6
``reg_clk``  SS      140        75.9 to 76.8     76.4   0.9    84              0.6
``reg_clk``  FF      140        44.9 to 46.2     45.4   1.3    84              0.7
===========  ======  =========  ===============  =====  =====  ==============  ============

Times are in ps, and the worst offset is that of a port register from the
mean. The port budgets count from the mean clock arrival at the block's
registers, so balance the top-level tree so that the neighbours' registers
are clocked at the block's mean, not at its clock pin. The SRAM clock pins
lie from +5.3 to +30.0 ps from the mean at SS and from -1.0 to +13.6 ps at
FF. The sign-off run of r1 found +34.5 ps of setup slack at SS and +9.9 ps
of hold slack at FF in ``func``.

Timing at the ports
-------------------

The neighbours must meet these budgets, counted from the mean clock
arrival at the block's registers. The minimum delays are 0 ps. Inputs are
timed from a ``BUFx4_ASAP7_75t_L`` and outputs into 4 fF, with 30 ps of
setup and 8 ps of hold uncertainty.

================================================================  ===========  ===========  ============
Ports                                                             Clock        Input delay  Output delay
================================================================  ===========  ===========  ============
``fe_redirect_valid``, ``fe_redirect_addr``, ``fe_redirect_tag``  ``clk``      300 ps       --
``fe_blk*``, ``fe_pair_tag``, ``fe_flush_*``, ``fe_meta_*``       ``clk``      --           290 ps
``up_valid``, ``up_data``                                         ``clk``      410 ps       --
``up_ready``                                                      ``clk``      --           410 ps
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``               ``reg_clk``  4 ns         --
``rp_ack``, ``rp_rdata``                                          ``reg_clk``  --           4 ns
``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``                  ``clk``      363.6 ps     363.6 ps
``scan_in[7]``, ``scan_out[7]``                                   ``reg_clk``  4 ns         4 ns
all ports in mode ``shift``                                       both, 10 ns  4 ns         4 ns
================================================================  ===========  ===========  ============

The scan rows of ``func`` are 40% of the period. The resets have no port
budget. They are asynchronous at the pins and are bounded inside the block
to 909 ps from the pin to the first synchronizer stage, with no hold check,
so you can drive them from any clean source.

Reset sequencing
----------------

Each reset passes through a two-flop synchronizer on its own clock and a
registered fan-out stage, so its clock must run while the reset is held.
Counting rising edges of the domain's clock from the pin's change, with
edge 1 the first edge after it (the specification, section Resets):

=====================================================  ========  ========
Event                                                  Earliest  Latest
=====================================================  ========  ========
Entry: inputs are ignored from the cycle that begins   edge 3    edge 4
Entry: ``up_ready`` falls, so no update is accepted    edge 3    edge 4
Entry: other registered outputs show the reset state   edge 4    edge 5
Exit: inputs are accepted from the cycle that begins   edge 3    edge 4
=====================================================  ========  ========

========================  =====================  ==============================================
Reset                     Minimum length         Reason
========================  =====================  ==============================================
``rst_n``                 64 ``clk`` cycles      both lags and three ``reg_clk`` cycles of the busy flag
``reg_rst_n``             8 ``reg_clk`` cycles   both lags
========================  =====================  ==============================================

The fetch unit must send its first redirect no earlier than the cycle that
begins at edge 4 after ``rst_n`` rises. No pair is issued before it. You
must start the first register request no earlier than edge 4 after
``reg_rst_n`` rises, and it is taken once the core's busy flag is low. In
the reset state ``up_ready``, ``fe_blk0_valid``, ``fe_blk1_valid``,
``fe_flush_valid``, ``fe_meta_valid`` and ``rp_ack`` are low. After a core
reset the block clears its SRAMs for 256 cycles, and ``up_ready`` rises
when that ends. An update accepted between the fall of ``rst_n`` and the
edge at which the reset acts is lost. Both resets may be applied together,
and a reset of one domain leaves the other running. The register-port cases
are listed in the interface specification, section Resets.

Fetch-unit rules
----------------

A redirect in cycle c is never refused. No pair is presented in c + 1, and
in c + 2 the pair at the redirect address comes out with tag
``fe_redirect_tag`` + 1. When ``fe_flush_valid`` is high, the fetch unit
drops the pair with ``fe_flush_tag`` and every younger pair, and takes the
corrected pair in their place. A level-1 override presents both blocks,
and a level-2 override presents block 0 alone.

The block cannot order tags that have wrapped, so one case is left to the
fetch unit (the interface specification, section Where requests meet). If
it redirects with tag k + d in the cycle in which a flush of pair k is
presented, and that flush drops pair k + d, it must also drop the corrected
pair, and in the next cycle redirect to that pair's ``fe_blk0_addr`` with
tag k - 1.

``fe_meta_valid`` is high for one cycle per pair whose checks end, 5 cycles
after the pair was first presented. The fetch unit keeps the fields with
the pair and the branch unit returns them in ``up_data`` with each
resolved branch of it (the specification, section The update word). A pair
whose checks were killed has no metadata, and its branches come back with
all hit bits zero.

===========  ==========  ==================================================
``up_data``  Field       Taken from
===========  ==========  ==================================================
104:101      pair tag    ``fe_pair_tag`` of the pair, carried and not read
105          block       0 for block 0, 1 for block 1
106          l0_hit      ``fe_meta_l0_hit``
113:107      l0_entry    ``fe_meta_l0_entry``
114          l1_hit      the block's bit of ``fe_meta_l1_hit``
115          l1_way      the block's bit of ``fe_meta_l1_way``
116          l2_hit      ``fe_meta_l2_hit``, block 0 only
118:117      l2_way      ``fe_meta_l2_way``, carried and not read
127:119      reserved    zero
===========  ==========  ==================================================

Scan
----

Every flip-flop is a scan flip-flop, 17,527 in all, on eight chains. In
``shift`` you drive ``scan_en`` high and run both clocks at 10 ns
(100 MHz). Each chain shifts one bit per clock from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` is also the test enable of the clock gates, so it
must be held low in ``func``. The chain lengths below are from
``make check-scan`` on the routed netlist of run r1.

=======  ===================================  ========  ======  =============
Chain    Ports                                Clock     Length  Polarity
=======  ===================================  ========  ======  =============
0 to 5   ``scan_in[0:5]``, ``scan_out[0:5]``  clk       2,484   non-inverting
6        ``scan_in[6]``, ``scan_out[6]``      clk       2,483   inverting
7        ``scan_in[7]``, ``scan_out[7]``      reg_clk   140     non-inverting
=======  ===================================  ========  ======  =============

In release 1.1 chain 0 holds 2,518 flops, since the ECO put its 34 new
flops into it. The other chains, and every chain's polarity, are as
above.

Chain 6 inverts, so a bit shifted into ``scan_in[6]`` leaves
``scan_out[6]`` inverted. No chain crosses between the clocks. The check
shifted 5,000 cycles through each chain with no mismatch, but it runs
without delays, so the shift timing is that of the sign-off's ``shift``
mode (+242.1 ps of setup at SS and +9.9 ps of hold at FF, sign-off run of
r1).

Release 1.1
-----------

Release 1.1 adds the counter L1_UNCHECKED at register address 0x0030
(read and write, reset 0). It counts the new pairs that level 1 leaves
unchecked because an update writes copy A in the pair's F0 while
L1_ENABLE is set (the specification, Register map). In release 1.0 the
address is unmapped and reads as zero, so software can read 0x0030 on
both releases. The ports, outline, pins, power pins and every released
cell's place are those of 1.0. The ECO added 268 cells and moved none
(``runs/eco.rst``).

``make signoff-1.1`` rebuilds 1.1's views in the tree of its release, in
``build/release11/tree/build/eco11/views/``. The LEF and both Liberty
views are committed in ``views/1.1/``, apart from 1.0's in ``views/1.0/``,
because the new chain and the rerouted nets change some arcs.

=============================================  ==================  ==================
Figure                                         1.0                 1.1
=============================================  ==================  ==================
Setup, ``func``, SS (sign-off)                 +34.5 ps            +31.8 ps
Hold, ``func``, FF (sign-off)                  +9.9 ps             +9.9 ps
Setup, ``shift``, SS (sign-off)                +242.1 ps           +192.8 ps
Port register skew, ``clk``, SS                18.8 ps             18.7 ps
Scan chain 0                                   2,484 flops         2,518 flops
Power on the workload, TT                      41.24 mW            41.30 mW
Power, 64 instances                            2,639.1 mW          2,643.0 mW
Static drop, VDD and VSS                       0.587%, 0.481%      0.587%, 0.481%
Synthesized cells                              42,779              42,982
=============================================  ==================  ==================

Release 2.0
-----------

Release 2.0 is the block closed at 833 ps (1.2 GHz) for the faster speed
grade of the server core. Its function, registers and latencies in cycles
are release 1.1's, and it drops into 1.1's place in the chip floorplan.
The figures in this section come from the whole sign-off run of the build
of commit 02023e6 and from its own checks (``runs/release.rst``).

What stays as in release 1.1:

* The die (241.056 x 162.270 um), every signal pin's name, side, layer and
  rectangle, and the supply pins. Every one of the 424 PIN entries of
  ``views/2.0/btb.lef`` equals 1.1's, and the layout's pins are compared
  with 1.1's abstract by ``make check-floorplan``.
* The routing layers (signals on M1 to M7, supply on M8 and M9) and the
  abstract's M1 to M7 obstruction over the whole outline.
* The register map, including L1_UNCHECKED at 0x0030, and the reset
  sequencing.

What the chip must change:

* Timing views. Use the LEF and Liberty views of ``views/2.0/`` and the
  SDC that ``make views`` writes for 2.0. The core clock is 833 ps, and
  the port budgets of ``clk`` ports are the 1.2 GHz column of
  Lubango-BTB interface, Port timing (275 ps in and 266 ps out on
  ``fe_``, 376 ps on ``up_``).
* Clock balance. The 2.0 tree has its own insertion delay (table below),
  so the top-level tree that clocks the neighbours at the block's mean
  arrival must be balanced again.
* Power. One instance draws 45.00 mW on the workload at TT, against
  41.30 mW in release 1.1, and 64 instances 2,879.7 mW.
* Scan chains. The chains are balanced anew. A test program written for
  1.1 must take the new lengths and polarities below.

============================================  ===================  ==================
Figure                                        1.1                  2.0
============================================  ===================  ==================
Core clock                                    909 ps               833 ps
Setup, ``func``, SS (sign-off)                +31.8 ps             +28.5 ps
Hold, ``func``, FF (sign-off)                 +9.9 ps              +9.9 ps
Setup, ``shift``, SS (sign-off)               +192.8 ps            +155.8 ps
``clk`` insertion delay, SS, mean             295.7 ps (1.0)       302.9 ps
``clk`` insertion delay, FF, mean             175.7 ps (1.0)       181.8 ps
``reg_clk`` insertion delay, SS and FF, mean  76.4, 45.4 ps (1.0)  60.3, 35.6 ps
Port register skew, ``clk``, SS               18.7 ps              16.7 ps
Scan chains 0 to 6, flops                     2,483 to 2,518       2,487 to 2,489
Scan chains 0 to 6, inverting                 chain 6              every one
Scan chain 7 (``reg_clk``), flops             140, not inverting   140, not inverting
Power on the workload, TT                     41.30 mW             45.00 mW
Leakage                                       1.69 mW (1.0)        1.66 mW
Static drop, VDD and VSS                      0.587%, 0.481%       0.654%, 0.688%
Synthesized cells                             42,982               43,926
SLVT cells                                    20 hold buffers      none
============================================  ===================  ==================

The 1.0 entries are of release 1.0's layout, which 1.1's ECO left as it
was. The 2.0 SRAM clock pins lie from -4.6 to +30.6 ps from the mean at SS
and from -4.8 to +9.3 ps at FF. The SRAM power rises pro rata with the
clock to 34.12 mW at full rate (Lubango-BTB specification, Memory plan),
and the macros' share of the sign-off's total is 35.76 mW.

Release 4.1
-----------

Release 4.1 is release 4.0 with one change at the ports: ``up_ready``
falls at the edge at which a core reset takes effect (edge 3 after
``rst_n`` falls, edge 4 at the latest), so no update is accepted while the
update unit is in reset (section Reset sequencing). It is a new layout from
the mended RTL in the same die and pins. The figures in this section come
from the whole sign-off and the own checks of run u2
(``runs/reset_entry.rst``), and the release run of a fresh clone is
recorded in ``runs/release.rst``.

What stays for the chip: the abstract ``views/3.0/btb.lef`` (the built one
is equal to it byte for byte), the register map, every other cycle at the
ports, the latencies, the port budgets and the routing layers.

What changes:

* The fetch unit's side of the update port. An update offered in the two
  cycles after ``rst_n`` falls can still be accepted and is lost with the
  reset, as before. From the edge at which the reset acts, ``up_ready`` is
  low, one cycle earlier than in 4.0.
* Timing views. Use ``views/4.1/btb_slow.lib`` and ``btb_fast.lib``, and
  the netlist, SPEF, SDC and GDS that ``make views`` writes into
  ``build/sram64/views/``.
* Clock balance and scan patterns. The layout is new, so a top-level tree
  balanced to 4.0's views must be balanced again to 4.1's, and test
  patterns must be made again for the new netlist.

==========================================  ===========================  ===========================
Figure                                      4.0                          4.1
==========================================  ===========================  ===========================
Setup at SS, hold at FF                     +29.2 ps, +10.4 ps           +29.1 ps, +8.5 ps
``clk`` insertion delay at SS, mean         270.9 ps (250.0 to 296.2)    309.6 ps (292.2 to 332.1)
``clk`` insertion delay at FF, mean         160.0 ps (146.2 to 177.8)    180.6 ps (168.8 to 195.3)
Port register skew at SS                    12.8 ps                      22.4 ps
``reg_clk`` insertion delay at SS           58.7 ps                      56.7 ps
Scan chains (clk, reg_clk)                  6 x 2,466 and 2,460, 140     6 x 2,466 and 2,460, 140
Chain polarity                              none inverts                 none inverts
Power on the workload, TT                   49.389 mW                    49.488 mW
Logic power (less the SRAMs' fixed part)    7.41 mW                      7.51 mW
Static IR drop, VDD and VSS                 0.63%, 0.75%                 0.56%, 0.57%
==========================================  ===========================  ===========================

Release 4.0
-----------

Release 4.0 is release 3.2's function in the same die and pins, with the
level-2 table in sixteen ``fakeram_256x64`` macros in place of eight
``fakeram_256x128``, so the block holds 20 macros of one shape. It is a new
layout, built from RTL that carries release 3.2's CONTROL bit 3 as ordinary
logic (the specification, section Release 4.0: level 2 in 256x64 macros).
The figures in this section come from the whole sign-off and the own
checks of 4.0's closure run (run q13 in ``runs/sram64.rst``, with the figures of q12), and the
release run of a fresh clone is recorded in ``runs/release.rst``.

What stays for the chip:

* The abstract. ``views/3.0/btb.lef`` is the abstract of 4.0 too, with
  the die, every signal pin and its order along the edge, the 21 M9 supply
  pins of each rail at the same width, pitch and offset, and the M1 to M7
  obstruction. The sign-off's ``rebuilt`` check holds the built abstract
  equal to it, and release 4.0 drops into the place of release 3.x.
* Software. The register map is release 3.2's, CONTROL bit 3 (L0_ALLOC_OFF)
  included, and software sees the registers of release 3.2. Nothing at the
  ports or registers differs from 3.2 (the interface specification).
* Function, latencies in cycles, port budgets, reset sequencing and routing
  layers.

What changes:

* Timing views. Use ``views/4.0/btb_slow.lib`` and ``btb_fast.lib``, and
  the netlist, SPEF, SDC and GDS that ``make views`` writes into
  ``build/sram64/views/``. The netlist, SPEF, SDC and GDS are built for
  hand-off and are not committed.
* SRAM power. By the memory plan's estimates at full rate, the 20 macros
  draw 39.40 mW at 1.2 GHz against 34.12 mW in release 3.x. That is
  5.28 mW more for each instance and 337.9 mW more for 64 instances, which
  the chip's power budget must take. The figure is not a measurement (the
  specification, section Memory plan).
* Clock balance and scan patterns. The layout is new, so a top-level tree
  balanced to the views of 3.x must be balanced again to 4.0's, and test
  patterns must be made again for the new netlist.
* Spare cells. The pool of release 3.1 is placed again with the same mix
  and reach, and no spare is used.

==========================================  ===========================  ===========================
Figure                                      3.2                          4.0
==========================================  ===========================  ===========================
Setup at SS, hold at FF                     +3.8 ps, +9.8 ps             +29.2 ps, +10.4 ps
``clk`` insertion delay at SS, mean         276.5 ps                     270.9 ps (250.0 to 296.2)
``clk`` insertion delay at FF, mean         161.7 ps                     160.0 ps (146.2 to 177.8)
``clk`` skew at SS, FF                      46.3 ps, 29.9 ps             46.1 ps, 31.6 ps
Port register skew at SS                    12.9 ps                      12.8 ps
``reg_clk`` insertion delay at SS           58.0 ps                      58.7 ps
Scan chains (clk, reg_clk)                  7 x about 2,500, 140         6 x 2,466 and 2,460, 140
Chain polarity                              chain 6 inverts              none inverts
Power on the workload, TT                   43.07 mW                     49.389 mW
Logic power (less the SRAMs' fixed part)    7.40 mW                      7.41 mW
Static IR drop, VDD and VSS                 0.674%, 0.662%               0.63%, 0.75%
==========================================  ===========================  ===========================

The chains are stitched again on the new placement, so their lengths and
polarities differ from 3.x and test patterns must follow 4.0's netlist.

==========================================  ===========================================  =====================
Figure                                      3.0 to 3.2                                   4.0
==========================================  ===========================================  =====================
SRAM macros                                 8 ``fakeram_256x128``, 4 ``fakeram_256x64``  20 ``fakeram_256x64``
SRAM power at full rate, 1.2 GHz, estimate  34.12 mW                                     39.40 mW
SRAM part of the power goal, with leakage   35.667 mW                                    41.978 mW
Logic power, goal                           at most 8.40 mW                              at most 8.40 mW
==========================================  ===========================================  =====================

Release 3.2
-----------

Release 3.2 is release 3.1 with one new control bit, made as a chip that
has taped out is changed: six spare cells of 3.1's pool were rewired in the
metal layers, and every instance, filler, tap and the power grid are 3.1's
(``runs/eco32.rst``). The figures in this section come from the whole
sign-off of the ECO's closure run, whose layout the release run of a fresh
clone rebuilt byte for byte (``runs/release.rst``).

The new bit. CONTROL (0x0004) bit 3, L0_ALLOC_OFF, is read-write and
resets to 0 with the core reset, so CONTROL still reads 0x7 after reset and
software that never sets the bit sees release 3.1. While it is set, updates
allocate and rewrite no level-0 entry; invalidates still apply, and levels
1 and 2 train as before. Releases up to 3.1 read the bit as 0 and ignore
its write, so software finds the feature by writing 1 to the bit and
reading CONTROL back. The timing of a write and the requests that meet it
are in the interface specification.

What stays for the chip:

* The abstract. ``views/3.0/btb.lef`` is the abstract of 3.2 too, equal
  byte for byte to the one built, and held by the sign-off's ``rebuilt``
  check. Die, pins, supply straps and blockages are unchanged.
* Clock balance, port timing, scan chains (lengths, order and
  polarities), power and drop, all equal to 3.1's within the sign-off's
  rounding.

What changes:

* Timing views. Use ``views/3.2/btb_slow.lib`` and ``btb_fast.lib`` and
  the SDC, SPEF and netlist that ``make eco32-views`` writes into
  ``build/eco32/views/`` in the tree of commit 98d1c57 (``make
  signoff-3.2`` at the head).
* Masks. 13 of 41 layers of the GDS differ from 3.1's: M1 to M7 and V1 to
  V6 (``make eco32-masks``). Every layer below M1, V7, V8, M8 and M9 is
  3.1's. M1 changes by two shapes of pin access.
* Test patterns. The used spare flop (``spare_north_00_sdfh_1``, chain 0)
  now captures the bit's next state instead of 0.

Spares. Used: ``spare_north_00_sdfh_1``, ``spare_north_00_oai22_0``,
``spare_north_00_nor2_0``, ``spare_north_00_ao21_0``,
``spare_north_00_buf_0`` (the register block, west end of the north band)
and ``spare_north_01_oa21_0`` (beside the level-0 request's loads). Left:
618 of 624, with every kind in every cluster except those six.

============================================  ===================  ==================
Figure                                        3.1                  3.2
============================================  ===================  ==================
Setup, ``func``, SS (sign-off)                +3.8 ps              +3.8 ps
Hold, ``func``, FF (sign-off)                 +9.8 ps              +9.8 ps
Port register skew, ``clk``, SS (sign-off)    12.9 ps              12.9 ps
Power on the workload, TT                     43.07 mW             43.07 mW
Logic power                                   7.40 mW              7.40 mW
Static drop, VDD and VSS                      0.674%, 0.662%       0.674%, 0.662%
Cells added, removed, resized or moved        --                   0
Spare cells used                              none                 6 of 624
Wire length (sign-off)                        754,323 um           754,416 um
============================================  ===================  ==================

Release 3.1
-----------

Release 3.1 is release 3.0 with a pool of spare cells in its base layers,
so that a later functional change can be made in the metal layers alone.
RTL, function, registers, latencies, the 833 ps clock, modes, port budgets,
constraints, die, pins and abstract are 3.0's. The figures in this section
come from the whole sign-off of the closure run and its own checks, whose
layout the release run of a fresh clone rebuilt byte for byte
(``runs/spares.rst``, ``runs/release.rst``).

What stays for the chip:

* The abstract. ``views/3.0/btb.lef`` is the abstract of 3.1 too: the
  view that ``make views`` builds equals it byte for byte, and the
  sign-off's ``rebuilt`` check holds it. The slot, pins, supply straps and
  routing blockage are those of section Release 3.0.
* Function, register map, reset sequencing, port timing and routing layers.

What changes:

* Timing views. Use ``views/3.1/btb_slow.lib`` and ``btb_fast.lib``, and
  the SDC, SPEF and netlist that ``make views`` writes; the sign-off
  compares every build's Liberty views with these.
* Clock balance. The mean insertion delay of ``clk`` is 276.5 ps at SS and
  161.7 ps at FF, 6.5 and 3.1 ps earlier than 3.0's, with skew 46.3 and
  29.9 ps over 17,499 registers; ``reg_clk`` is 58.0 ps at SS as before.
* Scan patterns. The 78 spare flops sit in the ``clk`` chains: chains 0 to
  5 hold 2,500 flops and no longer invert, chain 6 holds 2,499 and
  inverts, chain 7 (``reg_clk``) keeps its 140 flops, not inverting.
  Patterns must be made again for the new netlist; a spare flop's D is
  tied low, so it captures 0 in a capture cycle.
* Power. 43.07 mW on the workload at TT, 7.40 mW of it logic (3.0: 42.47
  and 6.80 mW): the spare flops' clock pins draw 0.12 mW and the larger
  clock tree 0.34 mW more.

The spare pool. 39 clusters of 16 cells stand on a grid of about 30 um:
16 in the north band, 8 in the south band above the access to the ``up_``
pins, and 3 in each channel between the macros. Each holds two SDFHx1,
two each of NAND2x1, NOR2x1 and INVx1, one each of AOI22x1, OAI22x1,
AO21x1, OA21x2, XNOR2x1 and BUFx4, and one TIELO and one TIEHI: 624 cells,
78.47 um2. Every standard cell has each kind within 21 um. An instance is
named ``spare_BAND_NN_KIND_I`` (for example ``spare_north_03_aoi22_0`` or
``spare_channel2_01_sdfh_1``), so a change finds it by name. All spares
are fixed. The logic spares have every input on their cluster's TIELO or
TIEHI (NAND2, AOI22 and AO21 on TIEHI, the rest on TIELO), their outputs
unloaded, and are dont_touch, as are the ties and the tie nets. The spare
flops have D on the TIELO, their clock on the ungated ``clk`` tree, their
scan enable on the scan enable's tree and QN into the next scan input.

How a metal-only change is made and checked:

1. Map the change onto spares near its taps, as the specification's
   section Spare cells does for release 3.2's CONTROL bit 3, whose
   mapping the pool check holds twice on every build.
2. On release 3.1's final database (``build/compact/downsize.odb``, whose
   DEF and netlist digests are in ``runs/release.rst``), move the chosen
   spares' inputs off their ties onto the tapped nets, and their outputs
   onto the nets they are to drive; take a used spare flop's D off the
   TIELO and leave its clock, scan enable and chain as they are. Add,
   remove, move or resize no cell, filler or tap.
3. Route the changed nets again on M2 to M7 (the flow's incremental
   global route and detailed route), and repair timing by routing or by
   further spares only. M8 and M9 stay.
4. Sign off with a ``[frozen]`` table whose ``start`` is 3.1's final
   database and whose ``keep`` holds ``base_layers``, ``placement`` and
   ``clock_tree``; it then fails on any cell added, moved, removed or
   resized, fill included. The equivalence checks take the new RTL's
   synthesized netlist as their reference.

============================================  ===================  ==================
Figure                                        3.0                  3.1
============================================  ===================  ==================
Die, um                                       229.554 x 153.360    229.554 x 153.360
Setup, ``func``, SS (sign-off)                +25.0 ps             +3.8 ps
Hold, ``func``, FF (sign-off)                 +9.5 ps              +9.8 ps
``clk`` insertion delay, SS, mean             283.0 ps             276.5 ps
``clk`` insertion delay, FF, mean             164.8 ps             161.7 ps
``clk`` skew over all registers, SS and FF    43.5, 29.8 ps        46.3, 29.9 ps
Port register skew, ``clk``, SS (sign-off)    19.4 ps              12.9 ps
Power on the workload, TT                     42.47 mW             43.07 mW
Logic power                                   6.80 mW              7.40 mW
Static drop, VDD and VSS                      0.474%, 0.486%       0.674%, 0.662%
Final standard cells, hold buffers            55,922, 3,363        57,685, 3,330
Spare cells                                   none                 624 in 39 clusters
Wire length (sign-off)                        727,050 um           754,323 um
============================================  ===================  ==================

Release 3.0
-----------

Release 3.0 is release 2.2's RTL, function, registers, latencies in
cycles, 833 ps clock, modes, port budgets and constraints in a smaller die
for the next core floorplan. The figures in this section come from the
whole sign-off of run c1 and its own checks, whose layout the release run
of a fresh clone rebuilt byte for byte (``runs/compact.rst``,
``runs/release.rst``).

What the chip must change:

* The slot. The die is 229.554 by 153.360 um (35,204.4 um2, 90.0% of 2.2's
  241.056 by 162.270 um), still with its long side north (1.497:1). For 64
  instances that is 250,352 um2 less of the chip.
* Pin positions. Every signal pin keeps its name, edge, layer, shape and
  order along its edge, and moves with the new edges: north pins 5.760 um
  west and 8.910 um down with the north edge, south pins 5.760 um west,
  west pins 8.928 um down, and east pins 8.928 um down and 11.502 um west
  with the east edge. The table below lists every pin beside 2.2's. Nets
  of the chip that reach these pins must be routed again.
* Supply pins. The M9 straps keep their width (1.6 um), pitch (10.8 um)
  and offset from the west edge, and there are 21 of each rail instead of
  22, ending at 151.209 um.
* Views. Use ``views/3.0/btb.lef``, ``btb_slow.lib`` and ``btb_fast.lib``,
  and the SDC and SPEF that ``make views`` writes. The sign-off compares
  every build's views with the committed ones.
* Clock balance. The mean insertion delay of ``clk`` is 283.0 ps at SS and
  164.8 ps at FF, 9.3 and 6.7 ps earlier than 2.2's, and ``reg_clk``'s is
  58.1 and 34.4 ps (``make check-clocks``). A top-level tree balanced to
  2.2's views must be balanced again.
* Scan patterns. The chains keep their lengths and polarities (seven of
  2,487 to 2,489 flops, inverting, and one of 140 on ``reg_clk``, not
  inverting), but were stitched again in the new floor order, so the
  patterns must be made again for the new netlist.

What stays: the function, register map, reset sequencing, port timing,
routing layers (signals on M1 to M7, M8 and M9 for power only), the power
budget (42.47 mW on the workload at TT, 6.80 mW of it logic, against
42.58 and 6.91 mW in 2.2) and the SRAMs' share of it.

============================================  ===================  ==================
Figure                                        2.2                  3.0
============================================  ===================  ==================
Die, um                                       241.056 x 162.270    229.554 x 153.360
Setup, ``func``, SS (sign-off)                +15.4 ps             +25.0 ps
Hold, ``func``, FF (sign-off)                 +9.6 ps              +9.5 ps
``clk`` insertion delay, SS, mean             292.3 ps             283.0 ps
``clk`` insertion delay, FF, mean             171.5 ps             164.8 ps
``clk`` skew over all registers, SS and FF    46.4, 34.8 ps        43.5, 29.8 ps
``reg_clk`` insertion delay, SS and FF, mean  59.0, 34.8 ps        58.1, 34.4 ps
Port register skew, ``clk``, SS (sign-off)    28.4 ps              19.4 ps
Power on the workload, TT                     42.58 mW             42.47 mW
Logic power (total less 35.667 mW)            6.91 mW              6.80 mW
Static drop, VDD and VSS                      0.595%, 0.534%       0.474%, 0.486%
Final standard cells, hold buffers            57,522, 4,217        55,922, 3,363
Wire length (sign-off)                        787,609 um           727,050 um
============================================  ===================  ==================

Pin positions
~~~~~~~~~~~~~

.. include:: pins_3.0.rst

Release 2.2
-----------

Release 2.2 is release 2.1's RTL, constraints and layout. Only the
testbench and its records change, so every view, figure and instruction
of section Release 2.1 holds, and ``views/2.1/`` is the hand-off. The
synthesized netlist, final DEF and final netlist of 2.2's release run are
byte for byte those of 2.1 (``runs/release.rst``). If you run the
project's testbench against your own integration, note that it now has a
twelfth run, ``+test=corners +seed=5``.

Release 2.1
-----------

Release 2.1 is release 2.0 with less power in its logic. Function,
registers, latencies in cycles, the 833 ps clock, the port budgets and the
constraints are 2.0's, and it drops into 2.0's place in the chip
floorplan. The figures in this section come from the whole sign-off run
of the build of commit 760934a and its own checks (``runs/power.rst``,
``runs/release.rst``).

What stays as in release 2.0:

* The footprint. ``views/2.1/btb.lef`` equals ``views/2.0/btb.lef`` line
  for line: the die, every signal pin, the 22 M9 straps of each supply
  rail and the M1 to M7 obstruction. The sign-off compares the built LEF
  with 2.0's, and ``make check-floorplan`` compares the placed design's
  pins and M9 straps with it.
* The routing layers, the register map and the reset sequencing.

What the chip must change:

* Timing views. Use the Liberty views of ``views/2.1/`` and the SDC that
  ``make views`` writes for 2.1. The budgets are 2.0's.
* Clock balance. The mean insertion delay of ``clk`` is 10.6 ps earlier at
  SS and 10.3 ps earlier at FF than 2.0's (table below). A top-level tree
  balanced to 2.0's mean must be balanced again to 2.1's views. The skew
  at the port registers rose from 18.2 to 29.7 ps at SS (``make
  check-clocks``), inside the 41.65 ps bound.
* Scan patterns. The chains keep their lengths and polarities, but the
  flops sit in another order along each chain, so the patterns must be
  made again for the new netlist.
* Power. One instance draws 42.58 mW on the workload at TT, against 45.00
  mW in 2.0, and 64 instances 2,724.8 mW. The logic's share is 6.91 mW
  (2.0: 9.33 mW), or 442.1 mW for 64.

============================================  ===================  ==================
Figure                                        2.0                  2.1
============================================  ===================  ==================
Setup, ``func``, SS (sign-off)                +28.5 ps             +15.4 ps
Hold, ``func``, FF (sign-off)                 +9.9 ps              +9.6 ps
``clk`` insertion delay, SS, mean             302.9 ps             292.3 ps
``clk`` insertion delay, FF, mean             181.8 ps             171.5 ps
``clk`` skew over all registers, SS and FF    45.1, 33.9 ps        46.4, 34.8 ps
``reg_clk`` insertion delay, SS and FF, mean  60.3, 35.6 ps        59.0, 34.8 ps
Port register skew, ``clk``, SS               18.2 ps              29.7 ps
Scan chains 0 to 6, flops                     2,487 to 2,489       2,487 to 2,489
Scan chains 0 to 6, inverting                 every one            every one
Scan chain 7 (``reg_clk``), flops             140, not inverting   140, not inverting
Power on the workload, TT                     45.00 mW             42.58 mW
Logic power (total less 35.667 mW)            9.33 mW              6.91 mW
Leakage                                       1.66 mW              1.66 mW
Static drop, VDD and VSS                      0.654%, 0.688%       0.595%, 0.534%
Synthesized cells                             43,926               44,537
Clock gates                                   151                  193
Final standard cells, hold buffers            57,483, 4,262        57,522, 4,217
============================================  ===================  ==================

Insertion delays and skews are from ``make check-clocks`` on each
release's build. The SRAMs' share is the same full-rate estimate as in
2.0. For the chip's power budget, the specification's memory plan gives
each macro's enable duty on the workload (15.21 mW scaled, against
34.12 mW at full rate).

Power and IR drop
-----------------

Power on the workload at TT in ``func``, with ``clk`` at 0.909 ns and
``reg_clk`` at 10 ns, from the sign-off run of r1:

=======================  ==============  ===============
Group                    One instance    64 instances
=======================  ==============  ===============
Clock network            3.09 mW         198.1 mW
Registers                3.08 mW         197.4 mW
Combinational            2.22 mW         142.2 mW
SRAM macros, estimate    32.83 mW        2,101.4 mW
Total                    41.24 mW        2,639.1 mW
=======================  ==============  ===============

The macros have only an abstract, typical-only model, so the sign-off
takes their power from the memory plan at full rate, 3.0 mW for each of the
8 ``fakeram_256x128`` and 1.8 mW for each of the 4 ``fakeram_256x64``
(31.2 mW), and adds 1.6 mW of leakage and pin power from their Liberty
files. The placeholder clock power of about 3.1 mW in the
kit's macro Liberty files is left out (the specification, section Memory
plan). At the TT supply of 0.70 V one instance draws about 59 mA, and 64
instances about 3.8 A.

The specification's limit of 3% per rail is the block's own. In the chip
the drop of the top-level grid down to each instance's M9 pins adds to the
drop inside the block, so the chip's budget per rail is shared between the
two levels. The sign-off run of r1 measured a static drop of 0.587%
(4.11 mV) on VDD and 0.481% (3.37 mV) on VSS, both at the top of the
macro band between the two level-1 copies, with ideal supplies at the 22
M9 pin shapes of each rail. If the chip holds the whole path to 3% per
rail, the top-level grid has 2.41% on VDD and 2.52% on VSS at each
instance.

What was not checked or is estimated
------------------------------------

* The SRAMs have typical timing views only, so the paths through them are
  estimates at SS and FF, in the sign-off and in both Liberty views. The
  constraints derate the macros by 10% for it.
* One set of RC rules serves both corners, so wire capacitance is the same
  at SS and FF (148.2 pF, sign-off run of r1).
* The DRC deck ran on 85 of the die's 425 windows, a fifth of them, in
  each sign-off run. Ten runs with different draws passed, and together
  they checked about 239 windows. Most of the windows that were never
  checked lie over the SRAM band. 64,241 markers in 13 rules that stock blocks also
  break were not judged.
* Activity for power comes from a run without cell delays, so glitch power
  is left out. IR drop is static only.
* The SRAM power is the memory plan's figure, not a measurement.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to
  the cells' pins with the SRAMs as black boxes, and extracted no device.
* The kit has no antenna rules, so the antenna check did not apply.
* The timing-model writer leaves out exceptions given with ``-through``
  or ``-to`` (the clock-crossing bounds), and warns that the models may be
  too tight.
* The block has the modes ``func`` and ``shift``. No capture mode is
  constrained.
* The latest reset lag, a synchronizer that resolves one edge late, cannot
  be produced through the ports and was not tested.
