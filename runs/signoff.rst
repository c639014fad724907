First whole sign-off run
========================

Run: ``signoff run signoff/btb.toml -j 8`` on the routed layout of run 3
(commit 6d303bd, ``L0_ENTRIES`` 96). Verdict ``SIGNOFF FAIL``: 17 checks
passed, 12 failed, 5 were not applicable. Excerpts::

    PASS  bench        15 of 15 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  routing      6 of 6 items passed, 501 s
    PASS  clocks       16 of 16 items passed, 548 s
    PASS  sdc          23 of 23 items passed, 548 s
    PASS  constrained  19 of 19 items passed, 548 s
    ERROR rtl          0 of 1 items passed, 16 s
        error run: yosys exited with 1: final.v:189057: ERROR: Cannot add cell
        `\clock_sram_0' because a signal with the same name was already created
    FAIL  electrical   12 of 13 items passed, 219 s
        fail port_buffers: 29 ports meet logic with no buffer or pad between
    FAIL  parasitics   0 of 3 items passed, 220 s
        fail SS: 12 of 57730 loaded nets have no or partial parasitics
        (unrouted or open?): clock_sram_0, clock_sram_1, ...
    FAIL  slack        36 of 37 items passed, 221 s
        fail pending/*: nothing fails under the pending row btb:slack
    FAIL  drc          3 of 4 items passed, 685 s
        fail rule/M7.W.2: 28 of 'Max. horizontal width of M7 : 640nm'

Causes and fixes:

* The net and the buffer of each SRAM clock branch, added after the tree,
  were both named ``clock_sram_N``. The netlist reader stopped on the
  clash, so ``rtl``, ``equiv``, ``structure``, ``crossings``, ``power``,
  ``ir`` and the final netlist's ``gatesim`` could not run. The nets are
  now ``clock_sram_net_N``.
* ``gatesim`` on the synthesized netlist failed from the all-ones start
  because the reference model's own two-hit check fired before the reset
  had acted. The check is removed from the model; the RTL's one-hot
  assertion stays.
* 29 ports met logic directly; placement now buffers every port, and the
  check passes on the rebuilt layout (13 of 13 items).
* Slack passed at every mode and corner, so its pending row was removed.
* Twelve SRAM clock nets have partial parasitics, although they are routed
  with no router violation and LVS passes. The cause is not found yet and
  the item is pending.
* 28 horizontal M7 shapes exceed 640 nm where the power grid's vias pass
  M7 between the M6 and M8 straps. Not fixed yet.
* ``record`` needs ``runs/signoff.csv``, which only a passing run should
  write.

No ``[[fault]]`` is listed, so the project's own fault checks were not
planted.

Re-run of the failing checks
----------------------------

Run: ``signoff run signoff/btb.toml --only gatesim,equiv,rtl,structure,crossings,power,ir,parasitics,electrical,slack,drc``
and then ``--only gatesim,power,ir``, on the layout rebuilt at commit
3558545 (and the bench of the commit after it, which no longer compares
``scan_out``, since the stitched chains drive it in the netlist).

==============  ======================  =========================================
Check           First run               Re-run
==============  ======================  =========================================
rtl             could not read netlist  pass, 6 of 6
equiv           could not read netlist  pass, 6 of 6
crossings       could not read netlist  pass, 5 of 5
structure       could not read netlist  4 constant outputs (address bits 1:0), now allowed
gatesim         0 of 12                 pass, 22 of 22
electrical      29 unbuffered ports     pass, 13 of 13
parasitics      12 nets partial         pass (the pending row was removed)
slack           pass                    pass, 36 of 36
power           could not read netlist  pass, 41.2 mW on the workload
ir              could not read netlist  pass, 0.566% (3.96 mV)
drc             28 M7.W.2 markers       28 M7.W.2 markers, pending
==============  ======================  =========================================

Whole run on the clean build
----------------------------

The M7 width markers came from the power grid. pdngen joined the M6 and
M8 straps with one via array along each crossing, whose M7 enclosure was
a bar wider than the 640 nm that M7 allows. The M6 to M8 connection is now
split into single cuts at 0.34 um with the wide power via left out
(commit 3b3b023), and the 28 markers are gone.

Run 5 was then built in a fresh clone of commit 82b9f63 with an empty
build folder (``runs/layout.rst``), and ``signoff run signoff/btb.toml
--record`` passed every check but ``record``, which failed only because
its pending row was still listed. It wrote ``runs/signoff.csv``. With the
row removed and the file committed (commit 8e8c015), ``make signoff`` ran
the whole sign-off on the same layout, rebuilt from committed files in the
working build folder, where every stage's netlist and DEF are equal to
run 5's::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  power        4 of 4 items passed, 422 s
    PASS  drc          3 of 3 items passed, 479 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 571 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========================================  ==============================================
Check                       Figure                                      Worst place
==========================  ==========================================  ==============================================
setup, func, SS / TT / FF   +34.5 / +207.8 / +284.6 ps                  ``u_regs/counter[33]`` to ``counter[63]`` at SS
hold, func, SS / TT / FF    +22.4 / +15.4 / +9.9 ps                     ``rp_wdata[25]`` to ``u_regs/wdata_in[25]`` at FF
setup, shift, SS            +242.1 ps                                   ``u_regs/command_addr[8]`` to ``core_rdata[0]``
hold, shift, FF             +9.9 ps                                     ``rp_wdata[25]`` to ``u_regs/wdata_in[25]``
clk port skew, SS           18.8 ps (at most 45.5)                      ``u_fa/blk1_addr[26]``
clock slew, TT              36.1 ps (at most 60)                        ``u_l0/entry[66].t2[25]``
IR drop, VDD / VSS          0.587% (4.11 mV) / 0.481% (3.37 mV)         near ``sram_clock_buffer_2``
power, workload, TT         41.24 mW                                    --
DRC                         0 judged markers, 64,241 in stock rules     --
mutants (all, control)      29 of 30, 19 of 20                          --
coverage (lines, branches)  481 of 481, 205 of 205                      --
==========================  ==========================================  ==============================================

The five checks that did not apply, with the command's reasons:

* ``frozen``: the configuration names nothing to freeze. The ECO round
  of run 5 repaired nothing, so the routed netlist is the route stage's.
* ``antenna``: the kit has no antenna rules. The route stage's own
  ``check_antennas`` found no violation, which without rules in the kit
  says little.
* ``rebuilt``: no hand-off view is committed, so none is compared.
* ``levels``: the block has no hardened partition.
* ``faults``: no project fault is listed for the command to plant. The
  own checks are each seen to fail on a bad input by ``make selftest``
  instead (24 cases).

The command's notes say what it left out or estimated:

* The drc deck ran on 85 of the die's 425 windows, drawn by the seed.
  Eight more draws on the same layout, ``signoff run signoff/btb.toml
  --only drc --seed N`` for N from 2 to 9 (each with its own ``--out``),
  passed too, with no judged marker. If the draws were independent,
  about 13% of the windows (0.8 to the ninth power) would lie in none of
  the nine. Read from the window GDS files that each draw left in its
  ``drc`` folder, the nine draws together checked about 234 distinct
  windows of 425 (85, 136, 170, 191, 204, 213, 224, 228 and 234 after one
  to nine draws). A tenth draw on the release 1.0 layout (``--seed 10``,
  5.7 minutes) passed and added 5, for 239. The draws return to the same
  windows, and the nine rows of windows across the SRAM band have only 8
  to 11 of their 25 windows checked, against 20 to 24 in the rows of the
  north band, so about 186 windows, most of them over the macros, were
  never checked. A window was located by the centre of the area that all
  its layers' shapes share, so the counts are approximate.
* The SRAM timing views are typical only, so paths that touch the macros
  are estimates at SS and FF, and their power is the specified figure.
* One set of RC rules serves both the slow and the fast corner, so wire
  capacitance is the same at both.
* Activity for power comes from a run without cell delays, so glitch
  power is left out.
* IR drop is static, fed at the block's 22 M9 pin shapes of each rail.
* LVS has no device extraction on this kit. It traces the GDS's metal
  and vias to the cells' pins, with the SRAMs as black boxes.

Release bars and the block's faults
-----------------------------------

Run r1 is a clean clone of commit df0356c with an empty build folder,
built by ``make signoff`` (``SIGNOFF PASS``, 28 checks passed) and then
judged by ``signoff run signoff/btb.toml --release``. The release bars
passed at once, with the same figures as run 5, because the layout did
not change::

    PASS  mutants      2 of 2 items passed, 209 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release only the design's own testbench counts for mutants, and the
project has no other bench, so the mutant figures stay at 29 of 30 and 19
of 20. The lock check did not apply in that clone, because the locked
copies were not reachable from its folder. The release run of release 1.0
(``runs/release.rst``) was made in a checkout where they are.

Six faults special to this block were then listed as ``[[fault]]``
entries, each a deliberate test bug in ``tests/cases/``. The first run of
``signoff run signoff/btb.toml --only faults`` on a copy of r1's build
caught four of five (the scan fault runs only at a release)::

    pass withdrawn_macro: the command exited with 2 and printed 'fakeram7_256x256'
    pass l2_wait_unbounded: caught by bench:run/test=workload: BENCH FAIL, after: cycle 527: fe_meta_l2_hit expected 0 seen 1
    fail l0_probe_blind: no item of bench:run/test=fetch went from pass to fail
    pass copy_b_same_cycle: caught by bench:run/test=level1: BENCH FAIL, after: cycle 631: fe_flush_valid expected 0 seen 1

Two weaknesses of the tests came out of writing these faults:

* With the FA-valid flag's reset removed, ``make xcheck`` still passed
  (450 samples, 0 unknown), because it sampled the outputs only from the
  first redirect on, which sets the flag. It now also samples the 20 idle
  cycles before that redirect, and fails on the fault with 20 of 470
  samples unknown.
* The level-0 probe's view of the write in flight (review item R4) cannot
  be reached through the ports. A pair request joins a kept update and
  leaves none kept, so two pair requests are always at least two cycles
  apart, and the fetch run's three writes of one tag never meet the
  write in flight. A unit testbench of the level-0 table
  (``make check-l0``) now drives one tag in two and in three consecutive
  cycles at the table's own interface, and fails on the fault with two
  entries hitting one tag (``entry 7`` seen, ``entry 6`` expected).

==========================  ======================  =============================
Fault                       Caught by               First run, then
==========================  ======================  =============================
``withdrawn_macro``         ``make synth``          caught
``copy_b_same_cycle``       bench, ``level1``       caught
``l0_probe_blind``          ``make check-l0``       missed by the bench, caught
``l2_wait_unbounded``       bench, ``workload``     caught
``fa_valid_no_reset``       ``make xcheck``         missed, caught
``scan_chain_cut``          ``make scan-shift``     caught (release only)
==========================  ======================  =============================

The synthesis stage now runs the macro release check on the RTL before it
reads it, so the withdrawn shape stops the build with the check's own
message rather than with the synthesizer's missing-module error. The
second run caught all five, in 103 s, and a run with the scan fault
unmarked caught all six, in 86 s.
