Mutant survivors and the corners run
====================================

Release 2.1's testbench left four drawn mutants uncaught on the sign-off's
default draw, and release 1.1's record a fifth weakness outside the draw.
Release 2.2 adds one run to the testbench, ``+test=corners +seed=5``, and a
proof for the one mutant that changes no output. The RTL is that of
release 2.1, so the draws are the same for both testbenches.

Run m1 is ``make mutants-compare`` at commit faccb92, whose testbench is
the release's. It ran the mutant check with 2.1's testbench in the tree of
commit a5126ab and with the new one, on the default draw and at seeds 11
and 12, and compared the six mutants.csv files with
scripts/compare_mutants.py (15 minutes with 6 cores per check).

===========  =======================  =========================  ===========================
Draw         All modules, 2.1 / 2.2   Control logic, 2.1 / 2.2    Catches of 2.1 kept by 2.2
===========  =======================  =========================  ===========================
default      27 / 29 of 30            19 / 19 of 20               46 of 46
seed 11      29 / 30 of 30            20 / 20 of 20               49 of 49
seed 12      27 / 29 of 30            19 / 20 of 20               46 of 46
===========  =======================  =========================  ===========================

The comparison ended ``COMPARE PASS``: every mutant that 2.1's testbench
catches on any of the three draws is caught by the new one. The floor that
the limits now hold, 90% and 95%, is met on each draw.

A trial of CI on a clean clone, on 4 cores beside a release rebuild, drew
a different seed-11 list for 2.1's testbench: the command's own analysis
did not set aside ``entry_valid[62]`` stuck at 1 in the level-0 invalidate
check, so it stayed a survivor (28 of 30) and no replacement was drawn.
The script first failed on the differing lists. It now requires only that
every mutant the old testbench caught is in both files and caught by the
new one, and notes the rest. The floor in control logic equals the default
draw's 19 of 20, so a mutant of that draw that the command proves
equivalent on an idle machine (``address_register.sv`` in ``u_f4_start``)
would miss the floor if its proof ran out of time.

On this machine on 24 December, two runs on an otherwise idle machine drew
a default list in which ``u_l0.entry_valid[31]`` stuck at 1 in the same
invalidate check (number 23) stayed a survivor: the rebuild of release 2.1
from commit 8540856 (``runs/release.rst``) and the CI trial of commit
946f49f. In both, the command's proof of that mutant, whose command line
(``mutants/proofs/proof23.log.cmd``) runs it under a CPU limit of 20
seconds, left an empty log, and no replacement was drawn. In run m1 and
the release run of 53c0097 it had been set aside. The CI trial's
comparison read, for 2.1's testbench and the new one, 26 and 28 of 30 on
the default draw (control logic 19 and 19 of 20), 28 and 29 at seed 11,
where ``entry_valid[62]`` stayed too, and 27 and 29 at seed 12, and ended
``COMPARE PASS`` with 45, 48 and 46 catches kept. With the third survivor
the default draw still meets the floor, at 28 of 30 (93.3%). Both mutants
are proved equal to the RTL below (The level-0 invalidate check mutants).
The CI trial of commit 4faf772, on the machine of 25 December, set number
23 aside again, and its comparison gave run m1's figures on all three
draws, with 46, 49 and 46 catches kept and ``COMPARE PASS``.

The corners run
---------------

Against commit a5126ab, ``git diff`` of tb/ and design.json adds 404
lines and removes or changes none. The run draws its stimulus from a
random state of its own, so the other eleven runs give the same logs as
with 2.1's testbench. That was compared
line by line, apart from the simulator's timing lines, and the workload run
still ends with 3,562 pairs and 2,012 updates and the same figures. The run
takes about 8,800 cycles and 0.2 s, and all twelve runs stay under 6 s of
simulation. It has four steps, each with checks against the
specification's rules beside the model comparison of every cycle
(specification, Verification).

Caught survivors
----------------

Each of these is ``caught`` by ``test=corners,seed=5`` in the new
mutants.csv of its draw, and its repeated run (``runs/NUMBER.log.cmd``)
ends with ``BENCH FAIL``:

==========  ==========================================  ===============================================================  =================================================
Draw, no.   Mutant                                      What it changes                                                  First mismatch of the repeated run
==========  ==========================================  ===============================================================  =================================================
default 0   ``u_l0.probe_match[66]`` stuck at 0 in      A pair write whose key already sits in entry 66 probes entry     cycle 866: ``fe_blk0_end`` expected e seen f
            the OR of ``match_entry``, bit 1            64, so the rewrite lands there and two entries hold one tag.
                                                        Needs 67 allocations after reset, then a rewrite of that key.
default 16  ``u_l0.entry_t1[1356]`` stuck at 0 in       Bit 22 of entry 29's t1 is lost in the invalidate compare, so    cycle 2012: ``fe_blk1_addr`` expected 48d1580780
            ``stored_t1``                               a block-1 invalidate with that bit set is ignored and the        seen fffffffffffc
                                                        stale pair keeps hitting.
11, 23      ``u_l2.bank[2].words[60]`` inverted in      Way 0 of bank 2 compares bit 0 of its type inverted, so a        cycle 5053: ``fe_meta_l2_hit`` expected 1 seen 0
            the type compare of ``same_way``            write that changes only that bit is skipped as the same entry.
12, 17      ``u_l2.bank[0].lowest_match[0]`` stuck at   Way 0 of bank 0 with the same type and target as a changed       cycle 3419: ``fe_meta_l2_hit`` expected 0 seen 1
            1 in ``lowest_match & same_way``            entry in another way makes that write look unneeded.
12, 29      ``u_pq.entry[9].stored[33]`` stuck at 0     Bit 25 of queue entry 9's t2. The level-1 decision in F4         cycle 7010: ``fe_flush_valid`` expected 0 seen 1
                                                        compares copy B's block-1 target with it, so a pair with tag
                                                        9 and that bit set gets a false level-1 override.
12, 105     ``u_l0.write_valid`` stuck at 1 in          The probe ignores the last request's entry (entry 5) even with   cycle 802: ``fe_blk1_addr`` expected 8d159c4034
            ``write_select``                            no write pending, so a later rewrite of that key with a gap      seen 48d1580040
                                                        allocates a duplicate.
==========  ==========================================  ===============================================================  =================================================

The level-0 step reaches the first two by allocating all 96 entries, each
key rewritten two cycles later and then again in turn, and invalidating
every entry by block-1 updates whose t1 is all ones and then all zeros. The
level-2 step fills one row's four ways in each bank and offers each way
its own entry, a type bit flipped and restored, and another way's type and
target. The queue step runs a pair that predicts itself through all 16
queue entries, once with every address bit inverted.

The equivalent mutant
---------------------

Default draw, survivor 15: ``u_l2.bank[2].state[0]`` stuck at 0 in
``state != ENGINE_READ`` of bank 2's queue and engine clock enable. The
enable then reads ``{state[1], 0} != ENGINE_READ`` and drops only the WAIT
state. No output changes, because the engine is busy only with a request
queued (``state == ENGINE_READ || count != 0``), so ``count != 0`` already
opens the gate in WAIT.

``make prove-l2-enable`` proves it in two steps, with every clock gate
modelled as a latch that is open while ``clk`` is low, turned into a clock
enable of the registers behind it, and the SRAM macros cut out so that
their read data is free and their pins are compared as outputs. First ABC's
``pdr`` proves the engine check on the original table from a start of
zeros, with reset a free input. Then ``scorr`` merges the registers of the
original and the mutated table by induction under that check, and
``dprove`` closes what is left::

    proof:   .../invariant: i/o = 1206/    1  lat =  267 ...
    proof:   Property proved.  Time =     0.04 sec
    proof:   .../miter: i/o = 1206/    2(c=1)  lat = 3670  and =  42374
    proof:   .../miter: i/o = 1206/    2(c=1)  lat =  267  and =   2500
    proof:   UNSATISFIABLE  Time =     0.00 sec
    proof: PROVED: the copy equals rtl/btb_l2.sv at every output and macro pin in every cycle (19 s)

The failing case, ``make prove-l2-enable-fail``, drops ``count != 0`` from
the same bank's enable. The proof ends with a counterexample at step 3,
where bank 2's macros are enabled in the copy and not in the original, and
the testbench catches the same change in eight of its twelve runs (for
example the workload's ``cycle 3467: rp_rdata expected 0 seen 1``). The
self-test runs the failing case.

The proof holds from a start of zeros and after any reset. Before the first
reset, from a power-up state such as WAIT with an empty queue, the two can
differ, which no output is judged on. Without the engine check as a
strengthening, ``scorr`` with ``pdr`` also proved the equivalence, in 20
minutes. The sign-off's mutant check cannot see the proof and still counts
the mutant as a survivor, so the default draw stays at 29 of 30.

The level-0 invalidate check mutants
------------------------------------

Default draw on this machine, survivor 23, and seed 11, survivor 0:
``u_l0.entry_valid[31]`` (``[62]`` at seed 11) stuck at 1 in
``entry_valid[k] && clear_select[k]``, in the logic of ``stored_valid``.
An invalidate request for that entry while it is invalid, with its stored
tag or t1 equal to the request's, then clears it again: the write strobe
rises for one cycle with the write set at 0 and writes 0 into a valid bit
that is already 0. No port changes. The probe already skips an invalid
entry, the bypass needs a pair write, and an invalidate of the same entry
in the next cycle reads the write set (0) in place of the valid bit (0).

``make prove-l0-clear`` proves the default draw's mutant, and ``make
prove-l0-clear-seed11`` the other. ``scripts/proof/l0_pair.sv`` puts the
level-0 table and a copy with the one term changed on the same inputs,
with the block's 96 entries, and flags every cycle in which their search
ports differ. Each clock gate is the latch model turned into a clock
enable of the registers behind it. Each step is one rising edge of clk,
and clk reads low in the model, so that each latch holds ENA | SE from the
low phase before the edge. ABC's ``bmc3`` first searches 6 cycles deep.
Then ``scorr`` proves by induction the equivalences between the two copies
from a start of zeros, with reset a free input, and leaves nothing for
``dprove``::

    proof:   .../l0_mutant/pair     : i/o =  176/    1  lat =22728  and = 154487  lev =114
    proof:   .../l0_mutant/pair     : i/o =  176/    1  lat =    0  and =      0  lev =  0
    proof:   UNSATISFIABLE  Time =     0.01 sec
    proof: PROVED: the copy equals rtl/btb_l0.sv at the search port in every cycle (484 s)

The seed-11 proof ended the same way in 487 s, the two running side by
side. The failing case, ``make prove-l0-clear-fail``, reads entry 0's
valid bit as 0 in the same term, so that a valid entry 0 is never
invalidated. The bounded search finds a difference at step 4 in 17 s. The
testbench catches the same change in 6 of its 12 runs (fetch, resets,
corners and random seeds 1 to 3; for example fetch's ``cycle 603:
fe_blk0_end expected f seen 5``), in a bench-only sign-off run of a copy
of the tree. The self-test runs the failing case.

The proof holds from a start of zeros. It was not run from any other
power-up state. A first form of the model left clk a free input, as the
level-2 proof does, so that a step with clk high held the gated registers
while the others moved. The bounded search then found differences that
the real clock cannot make, so this model ties clk low. For the level-2
proof a free clk only adds behaviour that the real clock does not have,
so its proof stands.

The sign-off's mutant check cannot see these proofs. Where its own
analysis does not set the mutant aside, the mutant counts as a survivor.

Lost resets
-----------

Default draw, survivor 94, is the core reset stuck at 0 in the reset branch
of ``u_l2.bank_write23``. The corners run's last step resets the core while
a write to ways 2 and 3 of a row is granted in the last cycle before the
reset takes hold (seed 5 was chosen so that it is), and after the scrub
writes and reads the same row. The mutant still survives. Without its
reset, the strobe lets that one write land and then writes zeros to row 0
of every ways 2-3 macro for the rest of the reset, since ``scrub_running``
is high from the first reset edge. The scrub then writes zero to every row
of all 12 macros before any read is checked or any update accepted, so no
port can show it.

The reset of ``l1_lost_event`` was taken off in a copy of the project
(build/tb22/l1reset), and all twelve runs of the new testbench passed. The
flag takes ``pair_checked && l1_lost_f1``, and ``fe_blk0_valid`` clears at
the first reset edge, so the flag is 0 from the second edge, while the
reset holds the counter at 0 for at least 64 cycles. A core reset of one
cycle would show it, and the specification rules that out.

The specification now states why both registers keep their reset (Resets):
no macro is written, and no event is counted, while the core is in reset.

Left uncaught
-------------

* Seed 12, survivor 6: ``ce_in`` of ``u_l2.u_bank2_ways01`` stuck at 1.
  The macro then reads in every idle cycle. The engine's merge and a
  checked pair's F2 lookup each follow their own read, in which ``ce_in``
  was high anyway, results after an idle cycle belong to pairs unchecked
  at level 2, and writes depend only on ``we_in``. No port can show it.
  It is of the class "reads that no output uses" that the sign-off sets
  aside, but its analysis did not set it aside.
* Default draw, survivor 94, as above.
* Default draw, survivor 15, proved equivalent above, still a survivor to
  the check.
* Default draw, survivor 23, and seed 11, survivor 0, on this machine when
  the command's own proof runs out of time: proved equivalent above, still
  survivors to the check.

Weaknesses of the new run:

* The level-2 step offers no request that differs from a stored entry in a
  single target bit, so a stuck bit of the target compare would not be
  caught, while an inverted compare would.
* The reset step meets its write in flight at seed 5 with the RTL's
  present engine timing. A change to that timing can move it.
* The new run was simulated on the RTL only in this record. The gate-level
  runs on both netlists are part of the whole sign-off (runs/release.rst).

Release 3.0 against release 2.2
-------------------------------

Release 3.0 changes no RTL and no testbench file, so the sign-off draws
the same mutants and each must come out as in 2.2's release run. ``make
mutants-compare-2.2`` compares the release run's ``mutants.csv`` with that
of 2.2's release bars in the tree of commit 53c0097, built by ``make
signoff-2.2`` on 25 December, verdict by verdict (``compare_mutants.py
--equal``, which the self-test shows failing on a survivor set aside).
The file of 2.2's own release run of 24 December was on an earlier
machine and was not kept.

======================================  =============  =============
Run                                     All modules    Control logic
======================================  =============  =============
2.2, whole sign-off (rebuild)           29 of 30       19 of 20
2.2, release bars (rebuild)             29 of 30       19 of 20
3.0, run c1, whole sign-off             29 of 30       19 of 20
3.0, release run, whole sign-off        29 of 30       19 of 20
3.0, release run, release bars          29 of 30       19 of 20
======================================  =============  =============

Every 3.0 file compared with 2.2's release bars ended ``COMPARE PASS``
with no verdict changed: 48 caught, 15 and 94 surviving, 2 proved
equivalent by the command, and 23 (``u_l0.entry_valid[31]`` stuck at 1) set
aside by the command's rule and redrawn in each. All these runs were
made with no other sign-off running; the release run of 3.0 had nothing
else on the machine. The command's notes now set mutant 23 aside "by
rule, without proof", so the CPU limit of its proof that left it a
survivor on 24 December did not arise in these runs.
