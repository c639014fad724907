RTL freeze
==========

The RTL is frozen at commit e0fcfc8, which is the last commit that changed
``rtl/``. The routed runs and the whole sign-off run of this issue called
for no RTL change:

* Every failure of the first whole sign-off run came from the flow, the
  bench or the reference model (``signoff.rst``), and each was fixed
  there.
* The two mutants that survive change state that the ports cannot show
  (``function.rst``). They call for a better test, not an RTL change.
* The synthesized size (42,779 cells with ``L0_ENTRIES`` at 96) is below
  the plan's estimate of about 80,000 cells because no level-0 size in the
  allowed range reaches it (``size.rst``). Timing closes at that size, so
  the parameter stays.

Outline
-------

The outline follows from 63% utilization at the first placement and the
1.5:1 shape with the long side north, as the floorplan stage computes it
(``make floorplan``, build of commit 3b3b023).

=======  ============  ============  ==============
Box      Width, um     Height, um    Area, um2
=======  ============  ============  ==============
Core     236.736       157.950       37,392
Die      241.056       162.270       39,116
=======  ============  ============  ==============

The die adds the core margin of 2.16 um on every side.

After freeze
------------

An RTL change now needs a reason from a report, a review finding or a
failing test, and that reason goes into a run record here.

Release 2.0
-----------

The RTL of the 1.2 GHz grade is frozen at commit cde330e. It folds in
release 1.1's L1_UNCHECKED change (commit 874ad2d) and makes two timing
changes, each with a report as its reason (``speed.rst``): the level-2
engine's way select and queue count (commit bfa9d2f), and the event
counters' increment (commit cde330e). Placed setup at SS on that commit is
+26.4 ps at 833 ps, within 5% of the period, and the routed runs after it
needed no RTL change. The outline is release 1.1's and was not sized
again.

Release 2.1
-----------

The RTL of release 2.1 is frozen at commit e57fe7b. Its two changes each
have a reason from release 2.0's power breakdown (``power.rst``):

* Commit cd03389 gates the registers that held under an enable but took
  every clock: 1,544 flops at the full clock rate drew 2.59 mW, and the
  event counters (272 of them idle) and the level-0 valid bits led the
  list of idle registers.
* Commit e57fe7b gates the bits above a 16 KB region of 12 address fields
  of the pipeline, which were clocked in 96% of cycles while 1.4 of their
  46 bits toggled a cycle.

Both keep every latency in cycles, and the locked bench, coverage (100% of
lines and branches) and mutants (27 of 30, 19 of 20) pass on them. The
layout steps after the freeze needed no RTL change. The outline, pins and
supply pins are release 2.0's.
