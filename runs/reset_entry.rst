Release 4.1: the update port closed at reset entry
==================================================

Release 4.1 is release 4.0 with one change at the ports: ``up_ready``
falls at the edge at which the core reset starts to act, so no update is
accepted in a cycle in which the update unit is in reset (the
specification, Resets). It is a new layout from RTL to GDS. Unless a line
names another run, the figures come from run u1, the build of commit
999ffcf in the project's checkout. Later commits change the bench, the
views, the records and the documents, and leave every input of the layout
as it was, so u1 is also the layout of the release commit.

Cause and fix
-------------

The ``up_ready`` register was cleared by ``reset``, the output of the
reset synchronizer's registered fan-out stage, so it fell one edge after
``reset`` rose. The capture register is cleared by the same ``reset`` and
ignores the port from that edge on. In the cycle that begins at edge 3
after ``rst_n`` falls, the port therefore showed ready while the unit
behind it was in reset, and an update offered there completed its
handshake and was never processed. The locked reference model now closes
the port at the edge at which the reset starts to act.

``rtl/reset_sync.sv`` gives the synchronizer's output, inverted, as
``reset_next``, the value that the fan-out register loads at the next edge,
and ``rtl/btb_upd.sv`` clears ``up_ready`` while ``reset`` or
``reset_next`` is high. The port now falls at the same edge as ``reset``
rises. No other port changes in any cycle: every bench run passes against
the locked model. ``up_ready`` is the block's only ready output. The
fetch interface has none, and the register port's ``rp_ack`` is an
acknowledge, so the same fault occurs nowhere else.

Bench
-----

With release 4.0's RTL and the locked model (commit 1736828), seven of the
sixteen runs failed on the model comparison, each in the first cycle of a
core reset. With the mended RTL all sixteen pass:

========================  =================================================  =========
Run                       Release 4.0's RTL, locked model                    Mended
========================  =================================================  =========
``registers``             cycle 6166: up_ready expected 0 seen 1             pass
``resets``                cycle 706: up_ready expected 0 seen 1              pass
``reset_sweep``           cycle 410: up_ready expected 0 seen 1              pass
``corners`` seed 5        cycle 7702: up_ready expected 0 seen 1             pass
``random`` seeds 1 to 3   cycle 20403: up_ready expected 0 seen 1            pass
other seven runs          pass                                               pass
========================  =================================================  =========

The ``resets`` run now holds one legal update (taken, mispredicted,
block 0) on the port in every cycle from the fall of ``rst_n`` until
eight cycles after it, and fails if a handshake completes in a cycle that
begins at edge 3 or later after the fall. It judges from the ports and the
bench's own count of the fall. With release 4.0's model and RTL, where the
model comparison agrees with the RTL, the step fails on its own::

    cycle 4333: update held on the port from the fall of rst_n
    cycle 4337: update accepted in a cycle in which the core reset acts (edge 3 after the fall of rst_n)
    BENCH FAIL

With the mended RTL and the locked model the update is taken in the cycle
of the fall and the two after it (the entry lag, lost with the reset) and
never later::

    cycle 4342: rst_n fell in cycle 4334, held update accepted in cycles 4334 4335 4336
    BENCH PASS

The sign-off's gate-level check runs the step on the synthesized and the
final netlist as well (``gatesim`` 24 of 24).

Mutants: 29 of 30 over all modules and 20 of 20 in control logic in the
recorded whole sign-off, lines and branches 100%. The mutant draw is
4.0's. Its number 14 (the level-2 bank 2 engine enable with ``state[0]``
stuck at 0) is the one survivor. The sign-off's own analysis set it aside
by its rule in the first whole sign-off of u1 and in a function-only run
before the bench step, and left it a survivor in the recorded run and in a
function-only run with the step, on the same RTL. ``make
prove-l2-enable`` proves that mutant equal to the RTL.

Layout
------

The first build of the mended RTL stopped at the pool check after the
clock-tree stage. The setup repair after the tree had put an inverter pair
on the chain net of ``spare_north_14_sdfh_0``::

    FAIL  spare flops: ... QN only into the chain: spare_north_14_sdfh_0 QN reaches rebuffer14819:INVx1_ASAP7_75t_L:A

The flop still drives only the chain, through two inverters, to
``u_l2/bank[2].entry[2].stored[7]``'s scan input. The check now follows a
spare flop's chain through inverters as well as buffers and fails a scan
input reached through an odd number of them (self-test: one inverter on a
chain net fails). It had refused the same kind of pair once before, in
4.0's trial q10. Run u1 is the next build, with the check passing after
every stage.

================  ============  ============  =========  ========  ==========
Stage (u1)        WNS, ps       Hold, ps      Overflow   DRC       Area, um2
================  ============  ============  =========  ========  ==========
place             -3.0          -12.9         --         --        24,205
cts               +27.2         +10.0         --         --        24,663
groute            +25.7         +10.1         0          --        24,753
route             +37.7         +6.8          0          0         24,753
eco               +37.8         +6.2          0          0         24,754
downsize          +37.8         +6.2          0          0         24,754
================  ============  ============  =========  ========  ==========

The routed round found no setup end and no hold end under its 5 ps
margin. It repaired the scan enable's tree, where 32 limits failed, routed
the 1,880 nets of the router's markers again, and then the one net of a
wiring fault (a loop), which left 0 markers and 0 wiring faults::

    eco: 0 setup ends, 0 hold ends under 5 ps, 0 slew or load limits and 32 on the scan enable's tree fail
    eco: 0 router markers, 1 wiring faults
    eco: pass 1 routes 1 nets of wiring faults again
    eco: 0 router markers, 0 wiring faults

The downsizing stage, off since 4.0, resized no cell.

Sign-off
--------

``make signoff`` on u1 passed every check but ``record``: the wire length
of 727,435 um lay 3.2% under 4.0's recorded 751,606 um, outside the 2%
band. The whole sign-off was run again with ``--record`` on the same
build, and its figures are the ``btb_sram64`` rows of ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 293 s
    PASS  slack        36 of 36 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 106 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS btb_sram64: 30 passed; not applicable: frozen, antenna, levels, record

=====================================  ==============  ==============
Figure                                 4.0 (q13)       4.1 (u1)
=====================================  ==============  ==============
Setup slack, func SS                   +29.2 ps        +39.8 ps
Hold slack, func FF                    +10.4 ps        +5.8 ps
Port register skew, SS (sign-off)      12.4 ps         16.6 ps
Port register skew, SS (own script)    12.8 ps         15.7 ps
Power on the workload, TT              49.389 mW       49.248 mW
Logic power                            7.411 mW        7.270 mW
Static IR drop, VDD and VSS            0.63%, 0.75%    0.50%, 0.56%
Synthesized cells                      43,831          43,738
Cell area                              10,569 um2      10,570 um2
Wire length                            751,606 um      727,435 um
Scan flops on 8 chains                 17,396          17,396
=====================================  ==============  ==============

The worst hold path at FF is the level-2 write data into an SRAM
(``u_l2/bank_wdata[170]`` to ``u_l2/u_bank2_way0/u_ram/wd_in[42]``), the
SRAM input class that 4.0's records name. The worst setup path is a
level-2 read into the F3 target register, as in 4.0.

The built abstract equals ``views/3.0/btb.lef`` byte for byte. The Liberty
views differ from 4.0's in their table indices and values, so 4.1's are
committed in ``views/4.1`` and held by the ``rebuilt`` check.

Open and unchecked
------------------

* In simulation the synchronizer always resolves on time, so only the
  edge-3 case of the port's fall is run, not the late edge-4 case.
* The random update traffic also offers updates while a core reset takes
  hold. The bench does not judge those handshakes by its own rule, and
  only the model comparison catches a handshake there.
* The hold margin at FF is 5.8 ps, against 10.4 ps in 4.0.
