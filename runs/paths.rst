Known-risk paths
================

These figures are from build r1 of Lubango-BTB. It is a clean checkout of
commit df0356c, routed and ECO'd. Setup is timed at the SS corner and hold
at the FF corner, both in mode ``func`` with the extracted parasitics of
the routed wires (``views/btb.spef``). ``scripts/paths.tcl`` was run on
the final DEF of r1 at both corners, with the environment that the
Makefile exports, and wrote ``paths_slow.rpt`` and ``paths_fast.rpt``. The
classes are the timing risks of the specification (Lubango-BTB
specification, Pipeline and Timing budgets).

Setup at SS
-----------

The script finds each class by query in the design. FA reaches no
``fe_blk`` port, because the pair register drives all of them (102 launch
flops). Two classes have a register in the middle and are given in two
parts. The level-2 address is split at the bank address register
(``u_l2/bank_row``, 32 flops loaded by FA), and the copy-A to copy-B path
at R1 (52 flops loaded by the copy-A read, 8 of which drive the copy-B
address). The level-0 loop is an FA to FA path through the outputs of the
cells within two stages of the 1,536 tag flops of level 0. The way select
ends at the 764 register pins that both macros of one bank load.

Depth counts the cells between launch and capture. Wire share is the sum of
the delay increments at cell inputs and output ports over the data path
delay. Register names are given without their synthesis suffix
(``$_DFF_P_`` and the like). A path that touches a macro is an estimate,
because the SRAM views are typical-only.

.. list-table::
   :header-rows: 1

   * - Class
     - Start point
     - End point
     - Slack, ps
     - Depth
     - Wire, %
     - SRAM view
   * - Next-address loop
     - ``u_fa/fa[12]``
     - ``u_fa/fa[39]``
     - +38.6
     - 21
     - 14.7
     - no
   * - Late redirect
     - ``fe_redirect_valid``
     - ``u_fa/fa[4]``
     - +67.9
     - 10
     - 6.2
     - no
   * - Pair register to ``fe_`` outputs
     - ``u_fa/blk1_end[3]``
     - ``fe_blk1_end[3]``
     - +198.6
     - 4
     - 2.9
     - no
   * - FA to copy-A address
     - ``u_fa/fa[7]``
     - ``u_l1/u_copy_a_way0`` ``addr_in[3]``
     - +360.0
     - 8
     - 13.0
     - estimate
   * - FA to level-2 bank address register
     - ``u_fa/fa[5]``
     - ``u_l2/bank_row[20]``
     - +135.9
     - 13
     - 6.3
     - no
   * - Bank address register to level-2 address
     - ``u_l2/bank_row[14]``
     - ``u_l2/u_bank1_ways01`` ``addr_in[6]``
     - +469.3
     - 8
     - 0.9
     - estimate
   * - Copy-A read to R1
     - ``u_l1/u_copy_a_way1`` ``rd_out[57]``
     - ``u_l1/r1_t1[30]``
     - +135.0
     - 8
     - 3.2
     - estimate
   * - R1 to copy-B address
     - ``u_l1/r1_t1[7]``
     - ``u_l1/u_copy_b_way0`` ``addr_in[3]``
     - +448.7
     - 8
     - 1.9
     - estimate
   * - Level-2 way select
     - ``u_l2/u_bank0_ways01`` ``rd_out[53]``
     - ``u_l2/bank[0].count[1]``
     - +39.5
     - 17
     - 1.5
     - estimate
   * - ``up_`` input capture
     - ``up_data[7]``
     - ``u_upd/start[7]``
     - +232.3
     - 7
     - 0.7
     - no
   * - Crossing, ``reg_clk`` to ``clk``
     - ``u_regs/command_addr[8]``
     - ``u_regs/core_rdata[0]``
     - +226.4
     - 11
     - 2.1
     - no
   * - Crossing, ``clk`` to ``reg_clk``
     - ``u_regs/core_rdata[24]``
     - ``u_regs/rp_rdata[24]``
     - +767.8
     - 2
     - 0.5
     - no

Both crossings are timed by their ``set_max_delay`` of 909 ps. In the way
select, the worst ends are the write engine's replacement counter, queue
head and state (+39.5 to +59.4 ps). The prediction lookup's registers
(``u_l2/f3_e1``, ``f3_t1``, ``f3_way``) have +86.5 ps or more. The worst
setup path of the whole block (+26.9 ps, a counter of the register block)
is in none of these classes.

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack, ps
   * - ``rp_wdata[25]``
     - ``u_regs/wdata_in[25]``
     - +10.0
   * - ``rp_wdata[26]``
     - ``u_regs/wdata_in[26]``
     - +10.1
   * - ``rp_wdata[28]``
     - ``u_regs/wdata_in[28]``
     - +10.3
   * - ``rp_addr[14]``
     - ``u_regs/addr_in[14]``
     - +10.4
   * - ``rp_wdata[22]``
     - ``u_regs/wdata_in[22]``
     - +10.6

The ECO stage's own report gives +9.7 ps for the first of these paths. That
session times every scene together, and the 0.3 ps difference was not
traced further.

Hold repair inserted 5,624 buffers over the flow, by its log lines (68 at
placement, 4,831 in the clock tree stage and 725 in the routing stage).
The final design contains 5,619 of them, named ``hold`` and a number, with
473.7 um2 of cell area, 4.4% of the block's 10,681 um2 of cells.

=======================  =====
Buffer                   Count
=======================  =====
``BUFx2_ASAP7_75t_L``    3,412
``BUFx4_ASAP7_75t_L``    2,187
``BUFx3_ASAP7_75t_SL``   11
``BUFx2_ASAP7_75t_SL``   7
``BUFx6f_ASAP7_75t_SL``  2
=======================  =====

What limits the worst path
--------------------------

The next-address loop starts at ``u_fa/fa[12]`` at (65.8, 118.8) um and
ends at ``u_fa/fa[39]`` at (171.9, 117.2) um. FA fans out through an
inverter tree to the tag compare of one entry in the level-0 table, and the
compare and hit take five cells there. The hit driver (``_48421_``, an
INVx6 at x = 80.4 um) then drives a 42.2 fF net 87 um east to a BUFx6f.
That wire costs 77.9 ps and arrives with a 237 ps slew, which also slows
the buffer to 61.7 ps. A buffer tree spreads the hit to 21 loads, four
AND-OR cells select bit 39, and the source mux sits beside ``fa[39]``.
Three hold buffers (44.3 ps) stand in front of the D pin. Of the 21 stages
only ten are logic, and the other eleven are buffers and inverters. Cells
carry 85% of the 790.7 ps data path.

The hold buffers guard the redirect's short path into the same D pin
(``fe_redirect_addr[41]``, with a minimum input delay of 0). At FF that
pin now has 45.5 ps of hold slack against the 10 ps hold margin, so most of
the buffers' delay is no longer needed. ``fa[27]`` and ``fa[22]``, two of
the next loop ends, also have three hold buffers on their redirect path.

For a faster speed grade, first take the hold buffers off the loop. Any
delay that the redirect still needs should go on the redirect branch ahead
of the source mux, and hold at FF must then be timed again. Then
shorten the hit net by placing the select of each FA bit near its FA flop,
or by duplicating the hit driver toward the far select columns. Neither
step was tried. The level-2 way select (+39.5 ps, an estimate) and the
register block's counter (+26.9 ps) would limit next.

The 1.2 GHz grade
-----------------

``make paths`` ran at 833 ps on the first run of the grade (run s1, commit
d5139fc) and after the RTL changes and the redirect step (run s5, commit
046314e), both with the layout's SLVT cells barred (``runs/speed.rst``).
The counter class, from the event counters to themselves, was added to
the script for the grade. Slacks are in ps at SS on the routed and
extracted wires.

==========================================  ========  =====  =======  ========  =====  =======
Class                                       s1 slack  Depth  Wire, %  s5 slack  Depth  Wire, %
==========================================  ========  =====  =======  ========  =====  =======
Next-address loop                           +20.7     22     6.2      +39.5     22     6.8
Late redirect                               +10.4     9      5.7      +80.6     8      12.9
Pair register to ``fe_`` outputs            +184.1    3      8.8      +171.3    3      9.7
FA to copy-A address                        +253.6    12     10.2     +204.9    11     7.9
FA to level-2 bank address register         +128.9    12     5.7      +102.1    11     5.5
Bank address register to level-2 address    +392.3    8      2.1      +437.2    5      3.4
Copy-A read to R1                           +70.1     8      4.3      +101.8    8      2.1
R1 to copy-B address                        +440.7    6      3.0      +359.1    8      2.3
Level-2 way select                          -12.2     19     1.4      +26.3     15     2.1
Event counter increment                     +37.6     17     0.6      +361.6    9      0.5
``up_`` input capture                       +180.7    7      0.8      +206.9    6      1.4
Register-port crossing, ``reg_clk`` to clk  +98.4     13     2.4      +144.5    11     4.2
Register-port crossing, clk to ``reg_clk``  +703.1    2      0.7      +703.3    2      1.0
==========================================  ========  =====  =======  ========  =====  =======

The way select failed on logic depth and the counter was a ripple, and
both were restructured in the RTL. The loop's worst path carried two hold
buffers (41.3 ps) in s1 and none in s5, where the redirect's hold delay
stands on the redirect branch. Paths through an SRAM are estimates, as at
909 ps. The five worst hold paths of s5 at FF are from +10.3 ps, and the
design has 4,262 hold buffers from repair and 44 on the redirect branch.

Checks and regeneration
-----------------------

The script stops with a non-zero exit when a pattern matches nothing, when
a class has no timed path, or when a crossing is not timed by its
``set_max_delay``. Two bad inputs were run on r1 and both failed as
intended::

    DEF with u_fa/fa renamed to u_fa/pc:
    paths: FAIL  no cells match u_fa/fa*

    SDC without the two crossing bounds:
    paths: FAIL  register-port crossing, reg_clk to clk is timed in group clk, not by its set_max_delay

Setup at FF, hold at SS and mode ``shift`` were not timed by this script.
``make selftest`` runs the first bad input on every CI run, on the ECO
stage's own extraction.

``make paths`` ran again in release 1.0 (commit 6c97676) on its own
build, and its reports differ from r1's only in the file names on their
first line.

To regenerate the reports, run ``make paths``. The target runs
``scripts/paths.tcl`` at the slow and fast corners on the routed build and
writes ``paths_slow.rpt`` and ``paths_fast.rpt`` to the build folder, with
every class path in full at the end of the slow report.
