Releases
========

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
