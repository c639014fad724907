Testbench, coverage and mutants
===============================

Run: ``signoff run signoff/btb.toml --only lock,design,bench`` and then
``--only mutants,coverage -j 4``, at commit e0fcfc8 (``L0_ENTRIES`` 96).

The eleven runs of the bench pass on the RTL in 22 s together. The bench
compares every output with the reference model in every cycle.

==========================  ========  =======
Figure                      Measured  Limit
==========================  ========  =======
fetch_blocks_per_cycle      2.000     2.0 min
updates_per_cycle           1.000     1.0 min
l0_loop_cycles              1         1 max
l1_pair_cycles              5         5 max
l2_override_cycles          6         6 max
lines covered               100%      90%
branches covered            100%      90%
mutants caught, all         29 of 30  26
mutants caught, control     19 of 20  14
==========================  ========  =======

Before the bench passed, its ``resets`` and ``reset_sweep`` runs failed at
the register port::

    cycle 2000: rp_rdata expected 2 seen 7

The register side loaded ``rp_rdata`` in the first cycle of a register-port
reset, when the synchronized acknowledge of a command in flight arrived,
while the reset cleared ``rp_ack``. The interface specification says that
``rp_rdata`` keeps its value until the next acknowledge. The load is now
gated by the reset, and both runs pass.

Two mutants survive. Neither can be seen at the ports, so no test can
catch them:

* ``rtl/btb_l0.sv:130``, ``entry_valid[31]`` stuck at 1 in the invalidate
  check. The mutant only lets an invalidate clear entry 31 when it is
  already invalid, which leaves the table as it was.
* ``rtl/btb_l2.sv:238``, the reset of ``bank_write23`` stuck at 0. The
  mutant lets one level-2 write through in the first cycle of a core reset.
  The scrub that follows every reset rewrites every row, so no later read
  sees it.

The level-2 rule that the lowest of two ways with the same tag and slot
wins is not exercised, because the read-modify-write never makes such a
pair and the ports cannot write one directly.
