Release 4.1: the update port closed at reset entry
==================================================

Release 4.1 is release 4.0 with one change at the ports: ``up_ready``
falls at the edge at which the core reset starts to act, so no update is
accepted in a cycle in which the update unit is in reset (the
specification, Resets). It is a new layout from RTL to GDS. Unless a line names another run, the
figures come from run u2, the build of commit 41f7662 in the project's
checkout. Later commits change the views, the records and the documents,
and leave every input of the layout as it was, so u2 is also the layout
of the release commit.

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
recorded whole sign-off of u2, lines and branches 100%. The mutant draw
is 4.0's. Its number 14 (the level-2 bank 2 engine enable with
``state[0]`` stuck at 0) is the one survivor. The sign-off's own analysis
set it aside by its rule in some runs on the same RTL (the first whole
sign-off of u1, a function-only run before the bench step) and left it a
survivor in others (u1's and u2's recorded runs, a function-only run with
the step). ``make prove-l2-enable`` proves that mutant equal to the RTL.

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
4.0's trial q10.

Run u1, the next build (commit 999ffcf), passed the pool check after
every stage, and its whole sign-off passed with ``--record``. A release run
of commit 52bcc1a rebuilt it and passed the whole sign-off and the release
bars. CI then failed on it at the flow check, because the placement stage
ended 3.0 ps short on one end of the level-2 way select::

    check_flow: placed setup WNS, ps -3.0, FAIL

The placement's setup repair had stopped where a step cost more area than
it gained (RSZ-9933, "further steps gained less than they cost"), with the
worst path from ``u_l2/u_bank3_way0`` to ``u_l2/f3_t1[21]``. Two trials
started from u1's spares stage. Trial u2a asked the repair for a setup
margin of 10 ps: placement met with +19.8 ps, but the routed round left a
pin walled in on one net after rerouting a wiring fault twice, and the
extraction stopped on the open net. Trial u2b priced area lower against
period in the repair (``set_opt_config -area_per_period 10``, in the
placement hook, kept in the database for the later stages): placement
ended at +21.9 ps and the routed round at +23.7 ps with no marker and no
wiring fault. Run u2 is u2b's setting as committed in 41f7662, and its
final DEF equals u2b's.

================  ============  ============  =========  ========  ==========
Stage             WNS, ps       Hold, ps      Overflow   DRC       Area, um2
================  ============  ============  =========  ========  ==========
u1 place          -3.0          -12.9         --         --        24,205
u1 route          +37.7         +6.8          0          0         24,753
u2a place         +19.8         -12.3         --         --        24,250
u2a route         +28.5         +7.5          0          0         24,860
u2 place          +21.9         -12.9         --         --        24,304
u2 cts            +7.5          +10.0         --         --        24,824
u2 groute         +11.6         +10.0         0          --        24,944
u2 route          +23.7         +8.6          0          0         24,944
u2 eco            +23.7         +8.6          0          0         24,944
u2 downsize       +23.7         +8.6          0          0         24,944
================  ============  ============  =========  ========  ==========

The routed round of u2 found no setup end and no hold end under its 5 ps
margin, repaired the scan enable's tree where one limit failed, and left 0
markers and 0 wiring faults::

    eco: 0 setup ends, 0 hold ends under 5 ps, 0 slew or load limits and 1 on the scan enable's tree fail
    eco: 0 router markers, 0 wiring faults

The downsizing stage, off since 4.0, resized no cell.

Sign-off
--------

The whole sign-off of u2 was run with ``--record``, and its figures are
the ``btb_sram64`` rows of ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 704 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS btb_sram64: 30 passed; not applicable: frozen, antenna, levels, record

=====================================  ==============  ==============  ==============
Figure                                 4.0 (q13)       u1              4.1 (u2)
=====================================  ==============  ==============  ==============
Setup slack, func SS                   +29.2 ps        +39.8 ps        +29.1 ps
Hold slack, func FF                    +10.4 ps        +5.8 ps         +8.5 ps
Port register skew, SS (sign-off)      12.4 ps         16.6 ps         21.2 ps
Port register skew, SS (own script)    12.8 ps         15.7 ps         22.4 ps
Power on the workload, TT              49.389 mW       49.248 mW       49.488 mW
Logic power                            7.411 mW        7.270 mW        7.510 mW
Static IR drop, VDD and VSS            0.63%, 0.75%    0.50%, 0.56%    0.56%, 0.57%
Synthesized cells                      43,831          43,738          43,738
Cell area                              10,569 um2      10,570 um2      10,761 um2
Wire length                            751,606 um      727,435 um      747,393 um
Scan flops on 8 chains                 17,396          17,396          17,396
=====================================  ==============  ==============  ==============

The lower price of area bought u2 191 um2 of cells (1.8%) and 0.24 mW of
logic power against u1, within the goal of 8.40 mW. The worst setup path
is a level-2 read into the F3 target register, as in 4.0. The worst hold
path at FF is a scan shift path inside the level-0 table
(``u_l0/entry[39].e1[3]`` to ``u_l0/entry[39].e2[0]``'s scan input).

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
* The hold margin at FF is 8.5 ps, against 10.4 ps in 4.0.
* Trial u2a's routed-round failure (a walled-in pin after two reroutes of
  a wiring fault) was not traced further, since u2b met every stage.
