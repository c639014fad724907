Release 3.2 ECO
===============

Release 3.2 adds CONTROL bit 3, L0_ALLOC_OFF, to release 3.1's final
database in the metal layers alone (the specification, Release 3.2:
L0_ALLOC_OFF as a metal-only change). The head's sources stay 3.1's; the
RTL, model and bench change is ``eco/l0_alloc_off.patch``, which ``make
eco32-source`` applies to a copy in ``build/eco32/src``. The layout change
is two scripted stages on 3.1's database, ``make eco32-edit`` and ``make
eco32-route``. Unless a line names another run, the figures come from run
e32, the build of commit 0999f98 whose whole sign-off (``signoff run
signoff/btb_eco32.toml --record``) recorded the ``btb_eco32`` rows of
``runs/signoff.csv`` at commit 98d1c57.

Start
-----

The edit stage writes the loaded database's DEF and netlist and stops
unless their SHA-256 equal 3.1's recorded ones (``eco32_start.rpt``)::

    start    build/compact/downsize.odb
    DEF      ae45962698d66874a5bb580802842ff152af9379e34b47d69ea889986af4160a (recorded ae459626...)
    netlist  486037930e08f36175165810089cfff4822f2be7620520f9a7d6db8e6f3d7cc4 (recorded 48603793...)

The self-test starts the stage on the ECO's own database, and it stops
with ``FAIL the start's DEF is da260a4d..., not release 3.1's``.

Taps and slack before the edit
------------------------------

The stage finds each tap by query on 3.1's final netlist and times it on
its own extraction of 3.1's wires (``eco32_before.rpt``, ps):

.. list-table::
   :header-rows: 1
   :widths: 10 10 56 10 10

   * - Tap
     - Net
     - Found as
     - Setup SS
     - Hold FF
   * - hold term
     - ``_40557_``
     - the one net that the D logic of all three CONTROL flops shares (NAND2 ``_67279_``, reset or write)
     - 297.4
     - 90.2
   * - write
     - ``_40556_``
     - the input of that NAND2 whose driver reads the CONTROL address decode (OR2 ``_67278_``)
     - 297.4
     - 90.2
   * - address
     - ``_39772_``
     - that driver's input in the read data's fanin of bits 0 to 2 (OR3 ``_65094_``)
     - 381.2
     - none
   * - wdata[3]
     - ``_15510_``
     - QN of ``u_regs/command_wdata[3]``
     - 641.2
     - 38.7
   * - read data
     - ``_39807_``
     - D of ``u_regs/core_rdata[3]``
     - 372.4
     - 57.9
   * - pair flag
     - ``_17504_``
     - QN of ``u_upd/l0_pair``
     - 290.1
     - 40.3
   * - valid
     - ``_24800_``
     - QN of ``u_upd/l0_valid`` through INV ``_50122_``, with 3 loads (``_50123_``, ``_53317_``, ``_70762_``)
     - 279.4
     - 109.0

The request valid's register has no repair buffer after it, so its three
loads are those of the synthesized netlist; the walk from QN through
inverters and buffers would have found any. Its worst setup path ends at
the level-0 write clock gate's enable, 279.4 ps to spare, so the gate goes
beside the loads at the level-0 side, and one spare buffer carries the bit
there from the register block. No timed hold path runs through the address
decode at FF.

Spares chosen
-------------

Each spare is the nearest free one of its kind to the centre of its taps
(``eco32_mapping.rpt``, um):

=========  =====  ==========================  ===============  ===============  ========
Role       Kind   Spare                       Taps' centre     Spare            Distance
=========  =====  ==========================  ===============  ===============  ========
bit        SDFH   ``spare_north_00_sdfh_1``   26.29, 110.12    16.93, 109.48    10.0
next       OAI22  ``spare_north_00_oai22_0``  17.67, 105.71    15.88, 109.75    5.8
read       NOR2   ``spare_north_00_nor2_0``   14.92, 107.06    15.23, 110.03    3.3
readback   AO21   ``spare_north_00_ao21_0``   10.76, 108.23    15.88, 110.03    6.9
link       BUFx4  ``spare_north_00_buf_0``    16.93, 109.48    16.61, 110.03    0.9
request    OA21   ``spare_north_01_oa21_0``   41.15, 114.80    44.41, 110.03    8.0
=========  =====  ==========================  ===============  ===============  ========

The connections as made::

    bit        spare_north_00_sdfh_1   CLK=clknet_leaf_77_clk QN=scan_chain0_46157 D=eco32_next SE=net311 SI=net16337
    next       spare_north_00_oai22_0  A1=_40556_ A2=_15510_ B1=_40557_ B2=scan_chain0_46157 Y=eco32_next
    read       spare_north_00_nor2_0   A=_39772_ B=scan_chain0_46157 Y=eco32_read
    readback   spare_north_00_ao21_0   A1=eco32_read A2=spare_north_00_tiehi B=_39807_ Y=eco32_readback
    link       spare_north_00_buf_0    A=scan_chain0_46157 Y=eco32_link
    request    spare_north_01_oa21_0   A1=_17504_ A2=eco32_link B=_24800_ Y=eco32_request

The spare flop keeps its clock (the leaf of ``u_regs/control[2]``), scan
enable and place in chain 0. Six spares are used and 618 are left: 77
SDFH, 38 each of OAI22, AO21, OA21 and BUFx4, 77 NOR2, and every other
kind in full (78 NAND2 and INV, 39 each of AOI22 and XNOR2, and every
TIELO and TIEHI, each of which keeps its other loads).

Routing
-------

The edit runs inside an incremental global route. The 16 nets whose pins
changed lose their wires and are routed again on M2 to M7: the five new
nets ``eco32_*``, the seven tapped nets, the spare flop's chain net and the
three tie nets that lost a load. The detailed route took seconds and left
no marker, no wiring fault and no antenna. The sign-off's ``frozen`` check
counted 19 nets whose wires differ from 3.1's, and no cell added, removed,
resized or moved.

New paths, after the route on the stage's own extraction (ps):

=================================================  ==========  =======
Path                                               Before      After
=================================================  ==========  =======
``u_upd/l0_valid`` to the level-0 write gate, SS     279.4       269.4
the bit to the level-0 write gate, SS                --          290.7
the bit to ``u_regs/core_rdata[3]``, hold at FF       --          55.0
worst hold into ``u_regs/core_rdata[3]``, FF          57.9        55.0
=================================================  ==========  =======

The hold check before routing, on placement estimates, read 56.7 ps for
the new read-back path (``eco32_edit.rpt``), so no hold fix was needed.

Known-risk classes
------------------

Worst setup path of each class at SS (``make paths`` on each build, ps):

=============================================  ======  ======
Class                                          3.1     3.2
=============================================  ======  ======
next-address loop                              4.9     5.0
late redirect                                  16.7    17.0
pair register to ``fe_`` outputs               68.5    56.9
FA to copy-A address                           82.4    82.3
level-2 way select                             5.1     5.1
``up_`` input capture                          183.7   184.0
register-port crossing, reg_clk to clk         82.9    82.5
=============================================  ======  ======

The output class moved because the project's report takes the port
budgets' reference register from the one nearest the mean clock arrival,
and with the changed wires another register stood nearest
(``u_l0/entry[52].tag[8]`` in place of ``u_l0/entry[3].t2[29]``). Both
arrive at the same time, but the new one shares less of the launch
register's clock path, so the reconvergence credit fell from 24.3 to 12.4
ps. The path's arrival is 746.9 ps in both. The sign-off's own output
figure is 114.7 ps in 3.1 and 114.8 ps in 3.2. Clock insertion and skew
(``make check-clocks``) are 3.1's to the tenth of a picosecond.

Masks
-----

``make eco32-masks`` compares every layer of the two GDS files by XOR
(``masks.rpt``). 13 of 41 layers differ: M1 to M7 and V1 to V6. Every
layer below M1, V7, V8, M8 and M9, and the pin and label layers, are 3.1's.
M1 changes by two shapes where the router reached a spare's pin below its
lowest routing layer; the base cells are unchanged.

Bench
-----

The patched bench on the patched RTL passes all twelve runs, with
``FIGURE l0_alloc_off_checks`` 39 in ``fetch`` and 15 in ``registers``
and every other figure as 3.1's. Its only changed line of an existing check
is the ``fetch`` run's L0_ENABLE read-back (``expect_register(REG_CONTROL,
32'h3)`` becomes a compare with the model's read data, 0xB). The random
register traffic needed no changed line: it keeps its random CONTROL data
and is compared every cycle with the patched model. Four model lines
change (CONTROL's width, reset, write and read-back); the rest of the
patch adds lines after each run's last existing step, so the other runs'
stimulus is unchanged.

Release 3.1's bench on the patched RTL:

==========================================  ============  ========================================================
Run                                         Writes bit 3  Result
==========================================  ============  ========================================================
workload, level1, level2, overrides,        never         pass
registers, resets, reset_sweep, corners,
random seed 1
fetch                                       cycle 678     fails at cycle 814, ``rp_rdata expected 3 seen b``, the
                                                          read-back of its first bit-3 write (0xFFFF_FFFB)
random seed 2                               cycle 22839   fails at cycle 23109, ``fe_blk0_end``, when a pair dropped
                                                          after that write is fetched
random seed 3                               cycle 12827   fails at cycle 13437, ``fe_blk0_end``, when the first
                                                          dropped pair is fetched
==========================================  ============  ========================================================

The random runs fail 270 and 610 cycles after their first bit-3 write,
not at it, since a dropped pair shows only when its key is fetched.

The sign-off's faults: the bit gating ``l0_valid`` alone fails ``fetch``
at cycle 2626, where the entry that the dropped invalidate should have
cleared still hits; the bit stuck at 0 fails ``registers`` at cycle 17969,
on the first read-back of 0xF.

Early sign-off
--------------

On the first routed ECO layout, ``signoff run signoff/btb_eco32.toml
--only frozen,equiv,rtl,gatesim,lvs,routing,slack`` passed all seven:
``frozen`` 11 of 11 (no change to base layers, placement, clock tree,
pins, outline, ports, M8, M9, V7, V8), ``equiv`` and ``rtl`` 17,601
registers' next states and 169 outputs proved equal to the patched
design, ``gatesim`` 24 of 24, ``lvs`` with 0 of 58,752 nets open,
``routing`` with 0 violations, and ``slack`` with setup +3.8 ps at SS and
hold +9.8 ps at FF. The spare register, stored true like every other
register of the netlist, needed no setting of the equivalence check. No
'tool:' row was needed.

The ECO's own equivalence check
--------------------------------

``make eco32-equivalence`` proves the ECO's routed netlist against the
patched RTL with the project's own equivalence script, the check that
proves 3.1's netlists in CI (registers compared free, scan enable held
low). Its first run, in the CI trial of commit 0e8ed38 on a clean clone,
gave no answer after 405 s and failed CI: the checker found no partner
for the RTL's CONTROL bit 3 register, which the netlist holds in the spare
flip-flop ``spare_north_00_sdfh_1`` under the spare's name, and found no
relation between the registers without it. The sign-off's own ``equiv``
and ``rtl`` checks had passed on the same netlist.

The script now takes a names file that renames instances in its own copy
of the netlist. ``scripts/eco32_names.py`` writes it from the edit stage's
mapping report: the spare of role ``bit`` gets the name of the RTL
register, ``u_regs/control[3]$_DFFE_PP_``. The layout, its DEF and its
netlist are unchanged. With the name the check passed in 41 s on the
trial's build. Registers stay free, so the name guides the pairing and is
not taken on trust. Runs on bad inputs, on the trial's build:

==========================================================  =======================================
Input                                                       Result
==========================================================  =======================================
no name (the first run)                                     no answer, check fails
the unused spare ``spare_north_00_sdfh_0`` named instead    no answer, check fails
the right name, the request gate's bit input tied high       no answer, check fails
a mapping report without a ``bit`` row, or another role     ``eco32_names.py`` stops
a names file naming an instance not in the netlist          the script stops
a name that the netlist already holds                       the script stops
==========================================================  =======================================

The last three were run on the names step alone. Naming the reset in
place of the register (held eight cycles) had no answer after 24 minutes
and was stopped. The check gives no counterexample for a wrong netlist:
it fails for want of an answer, not with a trace.

What was not checked
--------------------

* The bench's random register traffic sets bit 3 in only three writes over
  seeds 2 and 3, and never in the ``registers`` run.
* At the ports, a dropped request cannot be told from one that probes and
  writes nothing; the bench checks the outcome.
* The write-meets-request step finds the access cycle from the model's own
  handshake flags, and its retry for a trial with no request in cycle c
  or c + 1 is not taken in the sign-off's runs.
* Only one mapping was routed; the three spares' places were chosen by
  distance alone.
* The own equivalence check needs the spare flip-flop under the RTL
  register's name, and on a wrong netlist it fails with no answer rather
  than with a trace.
