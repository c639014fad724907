Placement, clock trees and the first route
==========================================

Run 1 placed the design at 64 level-0 entries with +29.8 ps of setup slack
at SS. Its worst path was the level-0 loop from FA back to FA: 11 gates,
390 ps of logic, 199 ps of buffers and 179 ps of wire, because FA fans out
to every tag comparator across about 160 um of the north band.

Run 2 followed the change to 96 entries. The core grew to 236.736 by
157.950 um at 63% utilization, and the band fitted with 11.988 um channels.
Placement alone missed by 56.8 ps, on a crossing path::

    Startpoint: u_regs/command_addr[8]   (reg_clk)
    Endpoint:   u_regs/counter[129]      (clk)
    ... 11 levels of address decode inside the 909 ps crossing bound

The clock-tree stage repaired it (+46.3 ps), and global route kept
+23.1 ps with no overflow. Detailed routing then ended with eight
violations, all M4 spacing at the macros::

    violation type: Metal Spacing
      srcs: inst:u_l2/u_bank0_ways23/u_ram inst:u_l2/u_bank1_ways01/u_ram
      bbox = (52.2520, 25.9200) - (52.2720, 109.9200) on Layer M4

Back-to-back macros stood 0.020 um apart after snapping to the site grid,
and the two stacked level-1 macros touched, so a pin wire of the upper one
met the lower one's obstruction. The run also stopped at filler placement,
because no filler was given for the SLVT rows.

For run 3 the band keeps 0.5 um between back-to-back macros and 2.16 um
between stacked ones (a multiple of the row height and of the M4 pitch),
the SLVT fillers are listed, and placement repairs setup before the clock
tree. Placement now meets timing with +61.4 ps and the clock-tree stage
with +4.5 ps setup and +10.0 ps hold at FF.

==================  =====================  =====================
Figure              Run 2                  Run 3
==================  =====================  =====================
placed setup WNS    -56.8 ps               +61.4 ps
clock-tree setup    +46.3 ps               +4.5 ps
clock-tree hold     +9.9 ps                +10.0 ps
band width          227.340 um             229.770 um
side margins        4.644 / 4.752 um       3.456 / 3.510 um
router violations   8                      not yet routed
==================  =====================  =====================

Detailed routing of run 3, the GDS and the whole sign-off run have not
been made.
