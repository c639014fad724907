Speed grade at 833 ps
=====================

Release 2.0 closes the block at 833 ps (1.2 GHz) in release 1.1's outline
and pins. Every run below is a full-size flow run of ``make paths`` with 8
threads, timed at SS in ``func`` on the routed and extracted wires unless a
row says otherwise. The run names are those of ``runs.rst``.

First run
---------

Run s1 is commit d5139fc: release 1.1's RTL folded in, the constraints at
833 ps, synthesis with SLVT on the don't-use list and the layout with SLVT
on its own. The die is 1.1's (241.056 x 162.270 um) and all 422 signal pins
are placed from 1.1's abstract. Synthesis gave 42,908 cells, every one LVT.
The floorplan report puts the first placement at 63.0%, and the placed
design reads 65% of the core. In run s5, with the RTL changes, the
figures are 63.4% and 65.0% (``make check-floorplan``).

Placement repair started from -132.5 ps on 152 endpoints, the worst at
``u_fa/fa[5]`` (the level-0 loop) and, in later rounds, at the level-2
queue count ``u_l2/bank[3].count[1]``. It ended at +19.7 ps on placement
estimates. After the tree and routing, one class failed, and the routed
repair round could not mend it (-12.2 ps, TNS -29.8 ps, before and after).

==========================================  ========  =====  =======  ==============================================
Class, run s1                               Slack     Depth  Wire, %  Cause
==========================================  ========  =====  =======  ==============================================
Level-2 way select                          -12.2     19     1.4      logic depth: the type and target compare waits
                                                                      for the matching way's mux, and the queue count
                                                                      adds and subtracts behind the merge's pop
Late redirect                               +10.4     9      5.7      two hold buffers, 83.4 ps, on the path
Next-address loop                           +20.7     22     6.2      two hold buffers, 41.3 ps, on FA's D pin
Event counter increment                     +37.6     17     0.6      the increment maps to a ripple of ORs
==========================================  ========  =====  =======  ==============================================

Every other class had more than 70 ps. The full table is in ``paths.rst``.

RTL changes
-----------

Each change keeps every latency in cycles, and the locked block testbench
passed after each (15 of 15 items of ``signoff run --only
lock,design,bench``).

* bfa9d2f, level-2 engine. Type and target are compared in every way beside
  the tag, and the lowest matching way's result is picked, so no compare
  waits for a mux. The queue's count and head are computed for both values
  of ``pop`` and selected by it last. The way select went from depth 19 to
  15 and routes at +26.3 ps.
* cde330e, event counters. The plain increment and an increment written as
  a prefix AND both synthesized to a ripple (15 OR stages in run s2). Each
  level of the prefix now carries ``keep``. The counter class went from
  depth 17 to 9 and from +37.6 ps to +361.6 ps, for 956 more cells.

The RTL freeze of release 2.0 is commit cde330e. Its placed setup WNS at SS
is +26.4 ps on placement estimates (run s3), within 5% of 833 ps, and no
later commit changes ``rtl/``.

Level-0 loop
------------

The loop met from the first run, so its steps were judged by what they
remove from the path rather than by a miss.

The redirect's hold delay now goes on the redirect branch (commit c5bf648).
Before hold repair, the clock tree stage adds a BUFx2 after each
``fe_redirect_*`` input buffer whose output has less than 15 ps of hold
slack and more than 40 ps of setup slack, for up to six rounds. Run s3a is
the same commit with the step left out.

==========================================  ================  ================
Figure                                      s3a, step off     s3, step on
==========================================  ================  ================
Buffers on the redirect branch              0                 44 (2 rounds)
FA flops whose D pin a hold buffer drives   5 of 46           0 of 46
Hold buffers on the loop's worst path       1, 26.5 ps        0
Loop slack                                  +47.7 ps          +39.2 ps
Late redirect slack                         +77.4 ps          +81.1 ps
Hold buffers in the design                  6,668             4,165
Routed setup WNS, hold WNS at FF            +32.0, +10.4 ps   +26.3, +4.3 ps
==========================================  ================  ================

The loop's slack moved the other way, by 8.5 ps, although the step took a
hold buffer off the path. The two runs part at the clock tree, and the
loop's worst path is a different pair of FA bits in each, so that
difference is the tree and repair's variation, not the step.

The other two steps were not made. In run s5 the loop's longest wire is
9.7 ps and wire is 6.8% of its data path, over a span of 73.4 um. The hit
signal leaves the compare through a chain of seven inverters, of sizes 4 to 8,
that repair built, about 145 ps from the compare's last gate to the select,
where release 1.0 had one 87 um net of 78 ps. Placing the selects beside
their FA flops and copying the hit driver would shorten that chain, which
the loop, at +39.5 ps, does not need. This is listed as open in the
README.

SLVT
----

No class failed after the RTL changes, so no SLVT cell was allowed, and the
layout keeps SLVT on its don't-use list. ``make check-vt`` counts 0% SLVT
in the netlist of every stage of run s5, from 43,925 standard cells after
synthesis to 57,385 in the final netlist.

Routed round
------------

In run s3 the routed round's own extraction gave +4.3 ps of hold at FF on
``u_l2/bank_wdata[344]`` to an SRAM's ``wd_in``, and sign-off read +1.5 ps
on the same path. The round now repairs hold up to 5 ps (commit 046314e).
Its 97 buffers left five router markers in one knot near (100, 129) um,
and the round routes the nets of the markers again from scratch, which
cleared them in one pass (run s5).

Hold buffers
------------

Run s5 has 4,262 hold buffers from repair and 44 on the redirect branch,
4,306 in all, against 5,619 in release 1.0.

Runs
----

=====  ==============================================  ==========  ==========  ========  ========  =========
Run    Commit, change                                  Place WNS   Route WNS   Hold FF   Markers   Loop
=====  ==============================================  ==========  ==========  ========  ========  =========
s1     d5139fc, first run                              +19.7       -12.2       +10.5     0         +20.7
s2     bfa9d2f, unkept counter prefix, redirect step   +34.0       +25.8       +6.3      0         +49.6
s3a    cde330e, redirect step off                      +26.4       +32.0       +10.4     0         +47.7
s3     c5bf648                                         +26.4       +26.3       +4.3      0         +39.2
s5     046314e                                         +26.4       +25.2       +10.3     0         +39.5
=====  ==============================================  ==========  ==========  ========  ========  =========

Place WNS is after placement repair on placement estimates. Route WNS and
hold are after the routed round. Run s2 was a working copy between
bfa9d2f and cde330e, with the counter's prefix not yet kept and the
redirect step already in.
