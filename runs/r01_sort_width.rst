======================================
r01 First synthesis and the sort width
======================================

The full tile RTL was synthesized at the SS corner with LVT cells only, at both
sort widths that the RTL supports (commit a609e7f). The counts are given in the
next table.

===========  =========  ===========  ==========
Sort width   Cells      Registers    Area um2
===========  =========  ===========  ==========
8            50,152     12,313       6,846
4            33,579     10,065       not taken
===========  =========  ===========  ==========

Both counts lie far above the 24,000-cell estimate. By unit the width-8 tile
is the merge compare (8,900 cells), issue queue (8,300), merge table (7,200),
reply buffer (6,500), thread table (5,600), beat buffer (4,400), sort (4,800)
and beat merge (2,100). The compare of eight distinct lines against 16 table
entries on 33 bits, and the flip-flops of the thread table and reply buffer,
are set by the function and do not shrink with the sort width.

Width 4 comes nearer the estimate, but the sort width stays 8 for two reasons.
The power-virus load loads both cache ports every cycle with one-line warps,
which needs eight tiles at one warp every four cycles, and only width 8 takes
a warp every four cycles. At width 4 a warp's first line reaches the cache port
at cycle 16 with a one-cycle spine, and the spine input register that the top's
timing needs (r04) would take it to 17, over the limit of 16. Width 8 reaches
the port at cycle 13.

Both counts lie within the size bar of 1.5 times the 48,000 cells that the
tile's limits plan. The same RTL with the layout flow's synthesis settings
gave 49,905 cells at width 8 and 33,730 at width 4 (r02).
