Lubango-BTB design review
=========================

The architecture plan was reviewed before design work by readers who had
only the requirements and the plan, and a second set of cases was raised
later against the same documents. Each finding below gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Test names are runs of the testbench (``+test=NAME``) or
flow and sign-off runs recorded in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-pair loop reads one level-2 bank every cycle. With prediction
       reads always first, that bank's writes wait forever and the update
       path stalls.
     - serious
     - A queue and read-modify-write engine per bank. An engine step that
       has been refused in two cycles takes the bank, and the pair that
       loses its read is unchecked at level 2.
     - ``workload`` (a loop on bank 1 with one update a cycle, ``updates_per_cycle`` 1.0) and ``level2`` (engine refused by a loop in the same bank)
   * - R2
     - A registered "not full" flag admits a second update into the last
       free slot, and one update is lost.
     - serious
     - Superseded by case S4: no queue refuses an update. A full level-2
       queue drops the level-2 request by a stated rule, and levels 0 and
       1 are still written, so ``up_ready`` depends on reset and scrub only.
     - ``level2`` (queue filled past its last slot)
   * - R3
     - A level-1 write to both copies in one cycle takes copy A's read of
       pair P and copy B's read of pair P-2, and P-2 is overridden from a
       write cycle's data.
     - serious
     - Copy B is written two cycles after copy A in the same row and way,
       so both lost reads belong to P, which is unchecked at level 1.
     - ``level1`` (sixteen allocations while pairs stream, then the stream checked)
   * - R4
     - Two allocations of one pair in consecutive cycles both miss the
       probe and make two entries with one tag. The next search hits twice.
     - serious
     - The probe sees the write that lands at the end of its own cycle, so
       the second request rewrites the first one's entry. The RTL asserts
       a one-hot hit vector.
     - ``make check-l0``, the level-0 table's unit testbench (one tag written in two and in three consecutive cycles). The ports cannot give two pair requests in consecutive cycles, because a pair request joins a kept update and leaves none kept, so ``fetch`` (pair writes with one tag) covers only the case two cycles apart.
   * - R5
     - A level-2 override of P and a level-1 override of P+1 fall on one
       edge, with no order between them.
     - serious
     - The older pair's override (always the level-2 one) wins and kills
       the younger decision registered on the same edge.
     - ``overrides`` (two overrides in one cycle)
   * - R6
     - A redirect against an override. Ordering by age would need tags
       that cannot be ordered once they wrap.
     - serious
     - The block never drops a redirect. A redirect wins over an override
       not yet presented, and a flush already presented stands.
     - ``overrides`` (redirect where an override is due, redirect in a flush cycle)
   * - R7
     - A level-2 override re-presented block 1 as an unchecked sequential
       guess.
     - minor
     - A level-2 override presents block 0 alone and loads FA with its
       target, so the pair at that target gets every check.
     - ``level2`` (level-2 override, then the pair at its target checked at level 1)
   * - R8
     - After a core reset, pairs came from an FA that was never loaded,
       and ``up_ready`` stayed high through the reset's lag.
     - serious
     - An FA-valid flag is reset and no pair is issued until the first
       redirect. Every port's lag is specified on entry and exit.
     - ``resets`` (with an update held on the port from the fall of
       ``rst_n``), ``reset_sweep``, and the four-state reset run
       (``make xcheck``)
   * - R9
     - A register-port reset during a held command let a stale acknowledge
       complete a later request.
     - serious
     - The core drops a command whose request falls before it starts. The
       register side takes a new request only when the synchronized core
       busy flag is low.
     - ``reset_sweep`` (register-port reset and core reset swept over a transfer)
   * - R10
     - ``rp_`` pins crossed into ``clk`` directly, so 4 ns of port delay
       met the 0.909 ns crossing bound.
     - serious
     - Every ``rp_`` input is captured on ``reg_clk`` at the west edge, and
       ``rp_ack`` and ``rp_rdata`` come from ``reg_clk`` registers.
     - sign-off timing in ``func`` (no ``rp_`` path into ``clk``)
   * - R11
     - Ten macros and five 15 um channels did not fit the core width at a
       trial size.
     - serious
     - Channels of 10 to 12 um from pin access, and a floorplan check of
       the band against the synthesized area.
     - first placed floorplan (band and channel figures in ``runs/``)
   * - R12
     - The macros' Liberty carries placeholder clock power that sign-off
       would add to the specified figures.
     - minor
     - The flow and sign-off read a run-time copy of both Liberty files
       without that power.
     - sign-off power and drop at 31.2 mW of macro power

Considered without change: the locked cell count is a ceiling at twice the
planned size, and the timing budgets and pin counts were recomputed with no
failing case.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The metadata that updates must return never left the block, so the
       branch unit could not fill it in.
     - serious
     - ``fe_meta_*`` outputs give each pair's tag and its level-0, level-1
       and level-2 hit, entry and way fields when its checks end. The fetch
       unit carries them to the branch unit.
     - every run (the bench returns ``fe_meta_*`` in ``up_data``)
   * - S2
     - The first redirect after a reset can fall one cycle inside the
       lag when the synchronizer resolves late, and fetch then waits
       forever.
     - serious
     - The lag is specified as earliest and latest, and the fetch unit
       sends its first redirect only after the latest.
     - ``resets`` (first redirect at the latest lag). A synchronizer that resolves one edge late cannot be produced in RTL simulation, so the late case itself is not tested.
   * - S3
     - A redirect from a pair that a same-cycle flush drops sends fetch
       down the old path.
     - serious
     - The fetch unit drops the corrected pair and redirects to its block-0
       address with the flush tag minus one in the next cycle.
     - ``overrides`` (redirect in a flush cycle, dropped pair)
   * - S4
     - One level-2 bank cannot absorb one writing update per cycle, since
       each write needs a read and a write.
     - serious
     - A full bank queue drops the level-2 request and counts it in
       L2_DROPS, while levels 0 and 1 are written and ``up_ready`` stays
       high.
     - ``level2`` (queue filled past its last slot)
   * - S5
     - Level 2 could hold one branch in two ways with different targets,
       and an AND-OR select merged them.
     - serious
     - The read-modify-write looks up all four ways and rewrites a match.
       In levels 1 and 2 the lowest matching way wins and is reported.
     - ``level1`` (duplicate level-1 entries), ``level2`` (two updates to one set, replacement in one set)

Release 1.1 ECO review
----------------------

Release 1.1 adds the L1_UNCHECKED counter to the released layout by a
functional ECO (``runs/eco.rst``). The plan of that ECO was reviewed for
the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A filler listed under the frozen check's ``except`` matches no
       change, and the check fails on the unused pattern.
     - minor
     - Fillers are not judged by the frozen check, so ``except`` lists
       nothing. The ECO removes every filler, legalizes the new cells with
       the released cells locked, and fills again.
     - the ECO's frozen check (no entry, 0 cells moved or removed) and a
       probe with ``except = ["FILLER*"]``, which failed on the unused
       pattern (``runs/eco.rst``)
   * - E2
     - The floorplan check's utilization item reads the ECO's filled
       final DEF and fails.
     - minor
     - Utilization and outline stay judged on 1.0's placed DEF. The pin,
       layer, macro and scan items run on the ECO's final DEF
       (``check_floorplan.py --items``).
     - ``make eco11-checks``. The full check on the ECO's final DEF
       reads 95.5% and fails, as recorded in ``runs/eco.rst``.
   * - E3
     - An odd count of new flops on a chain flips its polarity. The scan
       shift check reads the polarity from the netlist and still passes,
       while a test program written for 1.0 reads the chain inverted.
     - serious
     - The 34 new flops go into chain 0 together, and the ECO script stops
       on an odd count. The scan shift check now compares each chain's
       parity with 1.0's (``--parity``).
     - ``make scan-shift`` on both layouts (parity kept on all eight
       chains), and the self-test case with chain 6 expected
       non-inverting, which fails
   * - E4
     - The 1.0 testbench expects 0x0030 to read zero after a write, so it
       fails on the patched RTL.
     - serious
     - The patch moves the unmapped probes to 0x0034 and adds 0x0030 to
       the counters' lists.
     - ``registers`` on the patched copy. The 1.0 testbench on the
       patched RTL failed ``registers`` and the three ``random`` runs
       (``runs/eco.rst``)
   * - E5
     - 1.0's and 1.1's views under one name make one configuration's
       ``rebuilt`` check fail.
     - minor
     - 1.1's views are committed in ``views/1.1/``, and each
       configuration compares its own.
     - ``rebuilt`` in both sign-offs. 1.0's configuration against 1.1's
       built views failed all three items (``runs/eco.rst``)
   * - E6
     - The ninth counter copied from synthesis is a ripple increment like
       1.0's worst path (+34.5 ps at SS). Placed a few microns further
       out, it misses setup at SS.
     - serious
     - The ECO builds the increment as a prefix OR of five levels, and
       places the group together in free rows north of the register
       block.
     - increment slack recorded after placement and after routing
       (``runs/eco.rst``), and sign-off slack of the ECO's layout

The rows E2 and E3 name make targets of release 1.1. They are rebuilt and
run in the tree of release 1.1's commit by ``make signoff-1.1``.

1.2 GHz grade review
--------------------

The plan for release 2.0, the 1.2 GHz grade with release 1.1's function
folded into the sources, was reviewed with the requirements, the plan and
the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The release 1.1 tree, signed off against the lock of the 1.2 GHz
       grade, finds three changed files and one missing (the folded
       testbench and reference model, and the grade's limits), and both of
       its configurations fail.
     - serious
     - ``make signoff-1.1`` extracts the tree of commit 4e51ea9 into the
       build area and gives it a sibling lock folder that holds only what
       was locked at 1.1 (``signoff/btb.limits.toml``).
     - ``make signoff-1.1``: ``lock`` passed, and both whole sign-offs and
       both release bars passed (``runs/release.rst``). The same tree with
       the 2.0 lock beside it failed ``signoff lock`` on model/btb_model.sv,
       signoff/btb_1g2.limits.toml, tb/btb_tb.sv and tb/btb_tb_pkg.sv.
   * - S2
     - The SLVT share is read only from the synthesis log, while layout
       repair can swap cells to SLVT. 10% at synthesis and 8,500 later
       swaps give 26% in the final netlist with nothing failing.
     - serious
     - ``scripts/vt_mix.py`` counts SLVT over the standard cells (macros,
       taps, tie cells and fillers aside) of each stage's netlist in CI
       (``make check-vt``) and of the final netlist before the sign-off
       (``check-vt-final``), and fails above 25%. Synthesis maps to LVT
       alone and the layout keeps SLVT on its don't-use list.
     - ``make check-vt`` (0% at every stage, ``runs/speed.rst``) and the
       self-test, where a netlist with 26 SLVT cells in 100 fails and 25
       in 100 passes
   * - S3
     - The four-state reset bench was to be locked, with its clock fixed at
       909 ps, so it could not follow the grade.
     - minor
     - The bench is not locked. It is the project's own check and clocks at
       833 ps.
     - ``make xcheck`` at 833 ps: 0 of 470 samples with an unknown control
       output, and the sign-off fault ``fa_valid_no_reset``, which it
       catches
   * - S4
     - The plan called ``cells`` a ceiling of 86,000, while the size check
       allows 1.5 times it (129,000).
     - minor
     - The specification states ``cells`` as twice the plan's 43,000, with
       the check's factor beside it (Lubango-BTB specification, Timing
       budgets).
     - no run needed

Power recovery review
---------------------

The plan for release 2.1, the power recovery of the 1.2 GHz grade as a
drop-in for release 2.0, was reviewed with the requirements, the plan and
the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power check's mode, workload, corner and window were set in the
       project's own configuration. Pointing the workload at the register
       test, a window over the idle end of the run, or the SS corner
       (about 19% less dynamic power) meets the bar with no cell changed.
     - serious
     - The locked limits set mode ``func``, workload ``test=workload``,
       corner TT and a window from the run's start, and a goal holds the
       window's length at 3093.0 ns or more. The configuration drops its
       own ``mode`` and ``workload``.
     - 2.0's layout under these settings: 9.3284 mW (run p0), and the
       whole sign-off of 2.1: 6.908 mW over 3093.3 ns
       (``runs/power.rst``)
   * - P2
     - The flow's power estimate runs with the SDC's clocks, so every gated
       branch toggles in every cycle, and there is no tree at placement. A
       gain from gating would not show before sign-off, and the check on
       other traffic had no criterion.
     - serious
     - ``make power-estimate`` takes every pin's activity, clock pins
       included, from a simulation of the stage's netlist and creates no
       clock. Steps are judged after the clock tree. On the ``random``
       test 2.1 must draw less than 2.0.
     - On 2.0's routed layout the estimate read 9.394 mW against the
       sign-off's 9.328. On ``random``: 2.0 11.686 mW, 2.1 9.818 mW
       (``runs/power.rst``)
   * - P3
     - A gate driven by the functional enable alone gives no edge while
       that enable is low in reset, so a register with a synchronous reset
       keeps its old value. Equivalence compares with the same RTL, and the
       locked bench already misses one lost reset.
     - serious
     - Every new gate in front of registers with a reset is enabled by the
       functional enable or reset (Lubango-BTB specification, Clocks, scan
       and clock gating).
     - ``make xcheck`` forces every such gate's functional enable low
       through reset and checks the gated registers at their reset
       values: 0 of 8 groups kept an old value. With reset taken off the
       level-2 bank gates, 4 groups kept X and the run failed. The locked
       bench's reset tests pass.
   * - P4
     - A rebuilt tree moves the mean insertion delay, from which the port
       budgets count and to which the chip balances, and the chains are
       stitched along the tree, so their order and lengths change.
     - serious
     - The mean insertion delay at SS and FF is measured against 2.0's
       302.9 and 181.8 ps, and the integration notes list any change, the
       new chain order and the new scan patterns for the chip.
     - ``make check-clocks``: 292.3 ps at SS and 171.5 ps at FF; ``make
       check-scan``: chains 0 to 6 hold 2,487 to 2,489 flops and invert, chain 7 holds 140 and does not, in a new order (``doc/integration.rst``, Release 2.1)
   * - P5
     - ``macro_power_mw`` holds the macros' pin power and the switching of
       their read-data nets besides the fixed estimates, so taking a buffer
       off a read-data net would move load into the macros' figure.
     - minor
     - The goal subtracts the fixed part as a constant, 35.667 mW.
     - no run needed beyond the baseline (9.3284 mW with
       ``macro_power_mw`` at 35.761 mW)
   * - P6
     - Commit 4981f47 has no tb/pending, so a rebuild that takes the
       pending list from that commit stops.
     - minor
     - ``make signoff-2.0`` gives the extracted tree a sibling lock folder
       with 2.0's limits from that commit, the unchanged locked files from
       the head and no pending list.
     - ``make signoff-2.0``: lock passed, and the whole sign-off and the
       release bars passed (``runs/release.rst``)
   * - P7
     - The floorplan check compared the die and signal pins only, so no
       check compared the M9 supply shapes or the blockage with 2.0's.
     - minor
     - The floorplan check compares the M9 supply straps with 2.0's
       abstract too, and a ``[[rebuilt]]`` entry compares the built LEF
       exactly with ``views/2.0/btb.lef``.
     - ``make check-floorplan`` (a strap moved one track fails in the
       self-test) and sign-off ``rebuilt``

Testbench review
----------------

The plan for release 2.2, release 2.1's design and layout with a stronger
testbench, was reviewed with the requirements, the plan and the released
project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``make signoff-2.0`` built 2.0's sibling lock with the head's bench
       and model, so once the head's bench grows, 4981f47's tree no longer
       equals that lock and the target stops at ``signoff lock``.
     - serious
     - Every sibling lock takes its files from its own release commit:
       1.1's limits from 4e51ea9, 2.0's limits, bench and model from
       4981f47, and the new ``make signoff-2.1`` takes a5126ab's, with a
       pending list of the one row ``*``.
     - ``make signoff-2.1``, ``make signoff-2.0`` and ``make signoff-1.1``,
       each run once after the change, and ``make signoff-2.1`` again from
       commit 8540856, whose testbench is 2.2's (``runs/release.rst``)
   * - V2
     - One random state feeds the idle redirects, ``scan_in``, update
       offers and idle ``up_data`` in every cycle of every run, so a new
       draw from it moves the workload without a failing check, and
       ``--record`` would overwrite the one check that sees it.
     - serious
     - The corners run draws from a state of its own. The other runs'
       logs are unchanged, and the whole sign-off passes ``record``
       against 2.1's runs/signoff.csv as it stands.
     - The eleven earlier runs compared line by line
       (``runs/mutants.rst``), and the whole sign-off of the head with
       ``record`` passing (``runs/release.rst``)
   * - V3
     - The floor counts mutants, so a bench that catches a new one but
       loses one that a random run caught still reaches 27 of 30.
     - serious
     - The two benches are compared mutant by mutant on the default draw
       and at two other seeds, and every catch of 2.1's bench must stay.
     - ``make mutants-compare`` (run m1 and the CI trials,
       ``runs/mutants.rst``), whose
       script the self-test shows failing on a lost catch
   * - V4
     - A proof that reads rtl/ alone cuts out the kit's clock-gate cell,
       so the enable reaches nothing and the proof passes whatever the
       design does.
     - serious
     - The proof models each gate as a latch on the clock turned into a
       clock enable, stops if any register is not on ``clk``, and is
       shown failing on a change to the same bank's enable that the bench
       catches.
     - ``make prove-l2-enable`` and ``make prove-l2-enable-fail``, and
       for the level-0 invalidate check mutants ``make prove-l0-clear``,
       ``make prove-l0-clear-seed11`` and ``make prove-l0-clear-fail``
       (both failing cases also in the self-test; ``runs/mutants.rst``)
   * - V5
     - With the pending list out of the lock, a ``btb_1g2:mutants`` row
       would end a missed floor as SIGNOFF OPEN, and a row for something
       the locked model cannot predict could never close.
     - serious
     - The lock holds an empty pending list, so only 'tool:' rows can be
       added. A check that the locked model cannot support is recorded as
       unchecked in the run record. None was needed in this release.
     - ``signoff lock`` at the head, with signoff/pending empty

Compact die review
------------------

The plan for release 3.0, release 2.2's design in a die 10% smaller, was
reviewed with the requirements, the plan and the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's die of about 229.8 by 153.2 um is 35,205.4 um2, over the
       35,204.5 um2 goal, and the band was said not to fit a core of
       about 225.6 um, although with no side margin five 10 um channels
       need only 219.7 um.
     - serious
     - The die is worked out on the site grid from 2.2's placed area and
       the goal (``make outline-plan``): 4,171 sites by 552 rows, die
       229.554 by 153.360 um = 35,204.4 um2, 1.4968:1. 2.2's band is kept,
       with 11.070 um channels.
     - The sign-off's goals (``die_area_um2``, ``die_aspect``) in the
       whole sign-off of run c1 and the release run, ``make
       check-floorplan``, and the first placement's band and channel
       widths (``runs/compact.rst``)
   * - C2
     - Moving the level-1 pair north leaves no rows under the ``fe_``
       pins, and moving the way select above and below the band adds 40
       to 80 um to each read bit of the path that set 2.1's worst slack.
     - serious
     - Both are struck; the band, its order and orientations stay 2.2's,
       with the way select in the channels beside the read-data pins.
     - The SRAM-to-way-select class at placement (+28.5 ps against 2.1's
       +43.5 ps) and routed (+23.2 against +9.4 ps) by ``make paths``, and
       the sign-off's setup of +25.0 ps against +15.4 ps
       (``runs/compact.rst``)
   * - C3
     - At 2.2's row split the north band of the compact die would lose
       17% of its area (42.1 by 225.2 um against 48.0 by 236.7 um) while
       it holds level 0 and the one-cycle loop.
     - serious
     - Each band's depth comes from its units' placed area in 2.2 at one
       density: north 54.24 um, south 8.64 um.
     - Runs c1 and c2 compared at placement and global route: the band
       densities at the first placement, the loop at +23.5 ps in c1 and
       -57.4 ps at 2.2's split, global route +7.3 against -93.7 ps
       (``runs/compact.rst``)
   * - C4
     - The control mutant floor is met with no margin while the bench is
       locked, so an undecided proof on a loaded host or an RTL change
       fails it with no way to add a test.
     - serious
     - The RTL stays byte for byte 2.2's; the release sign-off runs with
       nothing else on the machine, and its mutants are compared with
       2.2's release run verdict by verdict.
     - ``git diff 53c0097 -- rtl`` empty, and ``make mutants-compare-2.2``
       on the release run (``runs/release.rst``, ``runs/mutants.rst``)
   * - C5
     - The limits held only the die's area, so a 2:1 die or one with its
       long side east passed, and ``rebuilt`` against views written by the
       same build shows only that the build repeats.
     - serious
     - The lock adds the aspect goal; ``views/3.0/btb.lef`` was committed
       once outline and pins were chosen, and ``rebuilt`` compares every
       build with it; the floorplan check holds each pin's edge, layer and
       order against 2.2's abstract.
     - The sign-off's goals and ``rebuilt``, and ``make check-floorplan``,
       whose self-test fails it on 2.2's die, on the die turned long side
       east, on a pin moved to another edge and on two pins swapped

Spare pool review
-----------------

The plan for release 3.1, release 3.0 with a pool of spare cells for
metal-only changes, was reviewed with the requirements, the plan, the
locked limits, release 3.0's project and the sign-off's help.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After re-stitching the chains, the clock stage removes every
       buffer, inverter or delay cell whose output drives nothing, by a
       database call that ignores dont_touch: every spare inverter and
       buffer of the pool (117 cells) would be lost in every build.
     - serious
     - The removal takes only the cells that drove something before the
       re-stitch and nothing after it (``unloaded_buffers`` before the
       stitch, ``remove_dead_buffers`` after it, dont_touch cells kept),
       and the pool check runs after every stage from the spares stage on.
     - The clock stage's log of run sp1 (99 removed, 117 unloaded before
       the stitch kept), the pool check after the clock stage of sp1 and
       of the closure and release runs, and the self-test's failing case
       on a cluster with a missing cell
   * - E2
     - dont_touch on a spare flop stops the repairs on its pins: its scan
       input sits on a chain link that needs hold buffers in shift, and
       its scan enable on the scan enable's net, which would stay on its
       root at about 290 fF. A check that asks every spare input to be
       tied cannot hold a flop, and SDFH has QN, not Q.
     - serious
     - Spare flops are held by their fixed status and the pool check,
       not by dont_touch; the logic spares and the ties stay dont_touch.
       The check ties only D and the logic inputs, and lets QN drive the
       chain through hold buffers or the scan-out buffer. The downsizing
       stage holds the spare flops from its sizing by name.
     - The early sign-off of run sp1 (``--only`` equiv, rtl, gatesim,
       lvs, electrical, structure, crossings, slack: all passed, hold
       +9.8 ps at FF in both modes), ``make check-scan`` (8 of 8 chains,
       17,639 flops), and the self-test's failing case on a spare flop
       with its D on a signal
   * - E3
     - A gate on the level-0 write valid would also drop every level-0
       invalidate while the bit is set, and the read-back needs an AO21
       that a mix of AO21 or OA21 may not hold.
     - serious
     - The planned gate drops only a joined pair's request, ``l0_valid
       and not (l0_pair and L0_ALLOC_OFF)``, as an OA21 on the QN of
       ``u_upd/l0_pair``; the mapping is written against 3.0's
       synthesized netlist; every cluster holds an AO21 and an OA21.
     - The worked mapping in the specification (section Spare cells) and
       ``flow/btb/spare_change.tsv``, mapped twice by the pool check after
       every stage from placement on (both copies within 33.2 um of their
       taps on run sp1)
   * - E4
     - A base-layer compare of the project's own, with its record and
       failing cases, would copy the sign-off's ``[frozen]`` check.
     - serious
     - No own compare: release 3.1 shows that its final database
       rebuilds byte for byte and records the final DEF and netlist
       digests, and release 3.2 sets ``[frozen]`` to that database.
     - The release run's final DEF and netlist against the closure run's,
       byte for byte (``runs/release.rst``)
   * - E5
     - Ungated spare flops every 30 um in the channels would give every
       SRAM a new leaf in the clock stage's hook-up, which sets the worst
       setup path (the level-2 way select) and the largest hold class.
     - serious
     - The hook-up takes its leaf candidates from the design's own flops
       only (23 ungated leaves on ``clk`` in run sp1).
     - Each SRAM's clock arrival at SS and FF and the way select's slack
       against 3.0's, by ``make check-clocks`` and ``make paths``
       (``runs/spares.rst``)

Release 3.2 review
------------------

The plan for release 3.2, CONTROL bit 3 (L0_ALLOC_OFF) as a metal-only
change on release 3.1's base, was reviewed with the requirements, the
plan, the earlier findings, release 3.1's project and the sign-off's help.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Existing checks of the bench write CONTROL bit 3. The ``fetch``
       run's L0_ENABLE step writes 0xFFFF_FFFB and expected the literal
       0x3, which reads 0xB once the bit is stored, and the random
       register traffic writes random CONTROL data, which sets the bit in
       about half of its writes and drops joined pairs that an unpatched
       model would write. A patch that only adds lines cannot pass, and
       the unpatched bench fails on the patched RTL.
     - serious
     - The patch changes the L0_ENABLE step's expected value to the
       patched model's read data, its only changed line of an existing
       check. The random traffic keeps its data and already compares
       every cycle with the model, which the patch brings up to the bit,
       so none of its lines change. The new checks go into the ``fetch``
       and ``registers`` runs, after each run's last existing step. The
       claim for the unpatched bench is narrowed to the runs that never
       write the bit.
     - The ECO's sign-off (bench 16 of 16, ``l0_alloc_off_checks`` 39
       and 15, faults 2 of 2), and release 3.1's bench on the patched
       RTL in ``runs/eco32.rst``: nine runs pass, ``fetch`` fails at the
       read-back of its first bit-3 write, and random seeds 2 and 3 fail
       when a pair dropped after their first bit-3 write is fetched

Release 4.0 review
------------------

The plan for release 4.0, the block on one SRAM shape with level 2 in
sixteen 256x64 macros, was reviewed with the requirements, the whole plan,
release 3.2's project (the level-2 RTL, the band and grid scripts, the
sign-off configurations, the pool check and its mapping, the release setup
and Liberty scripts) and the sign-off's help. It showed five serious
faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The netlist and SPEF were planned into ``views/4.0``, held by the
       rebuilt check. Committed netlists and SPEF are outside the
       deliverables, and the rebuilt check allows a tolerance only on
       Liberty figures, so a SPEF would have to rebuild byte for byte,
       header included.
     - serious
     - ``views/4.0`` holds the Liberty views at SS and FF, and the
       abstract stays ``views/3.0/btb.lef``. make builds the netlist,
       SPEF, SDC and GDS for hand-off without committing them.
     - The rebuilt check of ``btb_sram64``: 3 of 3 (the abstract and both
       Liberty views), ``runs/sram64.rst``
   * - G2
     - The pool check mapped a planned change whose taps were anonymous
       cells of 3.0's synthesized netlist. 4.0's synthesis renumbers them,
       so the check stops the build after placement ("tap _70762_ is not
       in the layout") or passes on an unrelated cell that took the name.
       The change it mapped, L0_ALLOC_OFF, is ordinary RTL in 4.0.
     - serious
     - The specification plans the next change of that class (CONTROL bit
       4, L2_OVERRIDE_OFF, a gate at the level-2 override register's
       input), and ``flow/btb/spare_change.tsv`` names every tap by
       register, register pin or kept net. The check refuses a numbered
       or suffixed tap and fails on a tap that names nothing.
     - The pool check after every stage of ``make signoff`` (POOL PASS
       from the spares stage to the downsizing stage), and four self-test
       cases: a tap that names nothing, a numbered tap, a dump without
       the registers' pins and an inverted scan enable
   * - G3
     - A ``[frozen]`` check against 3.1's final database was planned to
       hold the die, pins and M9, but the head's ``make signoff`` builds
       only 4.0, so the start file is missing from a clean checkout.
     - serious
     - The drop-in is held as in 3.1 and 3.2: the built abstract equals
       ``views/3.0/btb.lef`` by the rebuilt check, with the project's
       floorplan check beside it. The abstract's implant shapes follow
       the cell rows, so each level-2 stack covers exactly the rows of a
       256x128 of releases 3.x (84.096 um, 0.048 um below the band's
       floor).
     - The rebuilt check of ``btb_sram64`` and ``make check-floorplan``
       (28 of 28 on the final layout); ``runs/sram64.rst`` gives the 58
       implant lines that differed with 86.16 um stacks
   * - G4
     - The claim of a build without the 256x128 was neither true nor
       tested: the Liberty copy script named both shapes, and so did the
       sign-off's macro entries and the SDC's derate, whose pattern fails
       the constraints check when it matches no loaded cell.
     - serious
     - The memory plan's shape list is the one source of the shapes the
       build reads, 4.0 lists the 256x64 alone, and the unused 256x128
       wrapper left the RTL. ``scripts/check_shapes.py`` holds the design
       file, the sign-off's macro entries, the views and the derates to
       the list.
     - ``make shapes-run`` on a kit copy without the 256x128 files
       (synthesis equal to the head's, 20 macros of the 256x64, no log
       names the shape), and the band's check failing on a database with
       a 256x128 in the self-test
   * - G5
     - The withdrawn-macro fault patched ``sram_256x128.sv``, which 4.0
       no longer instantiates, and the path report looked up
       ``u_l2/u_bank*_ways*`` pins that no longer exist.
     - serious
     - The fault puts a ``fakeram7_256x256`` in ``sram_256x64.sv``, and
       the path report finds the way-select registers on
       ``u_l2/u_bank<b>_way<w>``.
     - The faults check of ``btb_sram64`` at release, and ``make paths``
       on the final layout
