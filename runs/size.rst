Trial synthesis and the level-0 size
====================================

The specification leaves the level-0 table between 16 and 96 entries and
asks for the value whose synthesized block comes nearest 80,000 cells.
Each row below is one synthesis of the RTL of commit 1cb215c with only the
default of ``L0_ENTRIES`` changed, run by the flow's synthesis script with
its settings (slow corner, LVT and SLVT, 909 ps, registers kept, 4 threads).
The 64-entry row is the flow's own synthesis at commit d9af4d9.

===========  ============  ===========  ===============  ============
L0_ENTRIES   Cells         Flip-flops   Cell area, um2   Clock gates
===========  ============  ===========  ===============  ============
16           20,719        8,167        3,737            71
32           24,632        10,039       4,537            87
64           34,325        13,783       6,334            119
96           42,798        17,527       8,010            151
===========  ============  ===========  ===============  ============

Each entry costs about 280 cells and 118 flip-flops, on top of about
16,000 cells for the rest of the block. No value in the range reaches the
planned 80,000 cells, so ``L0_ENTRIES`` is set to 96, the nearest. The
plan's estimate assumed more logic per entry than the synthesized AND-OR
select needs. Adding logic to reach a size is out of scope, so the block
stays at about 43,000 synthesized cells, and the outline follows from the
63% rule at that size.
