==================================
r15 IR hot spots before and after
==================================

1 Method
========

Each level's grid was rebuilt as it stood before its IR fixes on a copy of the
signed-off placed database (``make ir-before``, settings under
``FLOW_VARIANT=ir_before``), and the clock tree, routing and final stages ran
again from it into ``build/wmc_tile.ir_before`` and ``build/wmc_top.ir_before``.
The tile went back to M5 and M6 straps at a 10.8 um pitch, the 0.12 um M5 and no
padding at clock buffers and clock gates. The top went back to the strap pairs
under the bump rows and columns only, with its tree and clock buffers as the
signed-off run first placed them. Power and IR were then run at the power-virus
window (1300 to 1860 ns) with ``signoff run ... --only power,ir`` and slack with
``--only slack``, each into its own folder under ``build/signoff``. The after
figures are those of the signed-off runs r12 (tile) and r13 (top).

Same placement means here that every cell stands where the signed-off
``4_place.odb`` put it when the clock tree starts. Stripping the grid off that
database and rebuilding it with the default settings gives the placed DEF again
byte for byte at both levels, and with the variant unset every normal stage
output, from the floorplan to the views and feed points, equals the signed-off
build. The tile's tree, repair and routing then differ, because padding and
strap tracks are the fix. At the top the placement after the tree is identical,
two cells (``_13121_``, ``_13619_``) trade places by 0.2 to 0.4 um at (320, 175)
in the repair after global routing, and the router lays 14,877 of 39,197 nets
differently.

2 Tile hot spots
================

Without its fixes the tile dropped 1.81 % on VDD against its limit of 0.8 %:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.8133 % (at most 0.8), 12.7 mV at hold16735 (126.009, 4.59)
           pass drop/VSS: 0.774 % (at most 0.8), 5.42 mV at input5901 (107.163, 1.62)

At a 10.8 um pitch the lowest VDD strap on M6 lies at y 9.22 um and the highest
at 139.78 um, so the rows below the first and the top 11 um of the tile are fed
along M5 alone, and the last VDD strap on M5 (x 117.70 um) leaves the east 11.6
um without one. The south edge faces the spine and holds the reply buffer's
flops, the spine-edge input buffers and the hold buffers of the tile-to-spine
paths, which draw 0.26 mW in a 10 um square at (100.8, 1.4). The north edge holds
the SM input flops of ``u_input``, their hold buffers and the leaf buffer
``clkbuf_leaf_61_clk``. The third spot is the thread table, where 72 of its
flops and 24 leaf buffers of its gated subtrees stand in one 10 um square at
(72.2, 39.4).

Straps on M5 and M6 at 5.4 um, M5 widened to 0.216 um and 10 sites of padding at
every clock cell (r07) put every row within 2.7 um of a strap of each net. The
next table gives each spot, read with ``scripts/ir_hot_spots.py`` from both
runs, the after figure being the worst node within 5 um of the spot.

=======================  ===========================  ======================  ==========  ==========
Spot (um)                Worst instance before        Nearest straps before   Before      After
=======================  ===========================  ======================  ==========  ==========
SE corner (126, 5)       ``hold16735``, VDD           M6 4.5 um, M5 8.9 um    1.81 % VDD  0.10 % VDD
south edge (101, 1)      ``input6000``, VDD           M6 7.7 um, M5 4.8 um    1.81 % VDD  0.23 % VDD
north edge (99, 148)     ``clkbuf_leaf_61_clk``, VDD  M6 7.8 um, M5 3.1 um    1.32 % VDD  0.11 % VDD
south edge (107, 2)      ``input5901``, VSS           M6 2.0 um, M5 5.0 um    0.77 % VSS  0.13 % VSS
thread table (72, 39)    ``clkbuf_leaf_2_clk``, VSS   M6 2.9 um, M5 3.3 um    0.49 % VSS  0.20 % VSS
=======================  ===========================  ======================  ==========  ==========

The thread table's gated subtrees remain the tile's worst VSS spot after the
fix (0.20 % at ``clkbuf_leaf_9_clk``, (70.9, 35.1)), well inside the limit.

3 Top hot spots
===============

Without the midway straps the top stayed inside its limit of 1.6 % on both
rails (1.15 % VDD, 1.34 % VSS). On the outline of RTL freeze and at 16.37 mW a
tile, its worst spots were not at the keep-out but at the east end of the
spine, where the cache-port registers, the arbiters, 218 to 445 hold buffers and
the cache-port buffers stand in each 10 um square and draw 0.37 to 0.56 mW. The
nearest feed point there lies 13 to 27 um away, and without the midway straps the
nearest VDD strap on M8 was 14.6 um from the worst node. The VDD nodes at which
the top analysis draws a whole tile's power (``u_tile_1``, ``u_tile_5``) came
next. Beside the keep-out, the 20 clock buffers of the register block's fence
edge stand in one column at x 75.8 to 76.3 um, 30 um east of the keep-out, and
gave a local peak. The clock tree is the same in both layouts, so the cells at
each spot are the same.

The midway M8 and M9 strap pairs (r08) put a pair of each net between every two
bump rows and columns. The results are compared in the next table.

======================================  ===============================  ==========  ==========
Spot (um)                               Worst instance                   Before      After
======================================  ===============================  ==========  ==========
east spine (523, 174)                   ``clkbuf_leaf_58_clk``, VSS      1.34 % VSS  1.05 % VSS
east spine (520, 200)                   ``clkbuf_leaf_51_clk``, VDD      1.15 % VDD  0.83 % VDD
tile feed nodes (206, 283), (206, 80)   ``u_tile_1``, ``u_tile_5``, VDD  1.07 % VDD  0.86 % VDD
clock column by the keep-out (77, 159)  register block, VDD              0.61 % VDD  0.48 % VDD
clock column by the keep-out (76, 159)  register block, VSS              0.54 % VSS  0.45 % VSS
======================================  ===============================  ==========  ==========

The signed-off worst figures of r13 (VDD 0.86 %, VSS 1.05 % at 153.7 mW) are
therefore the tile feed node of ``u_tile_5`` at (205.8, 79.6) on VDD and
``clkbuf_leaf_58_clk`` at the east end on VSS, with 661 cells in its square
(218 hold buffers, 163 port buffers, 92 spine flops). The feed-node figure
comes from the top analysis feeding each tile at one node, which the flat
analysis replaces by the tile's own map. Along the spine the drop peaks near
x 76, 200, 330 and 520 um. The keep-out peak is the lowest of the four, at about
half of the east end.

4 Timing on the same placement
==============================

Setup and hold of the functional mode are compared in the next table, from the
slack check of each run (the shift mode has over 6 ns of setup at both levels).

==========================  ==============  ==============  ==============  ==============
Slack (ps)                  Tile before     Tile after      Top before      Top after
==========================  ==============  ==============  ==============  ==============
setup, SS                   +10.3           +7.4            +17.2           +17.3
hold, SS                    +22.8           +29.1           +24.4           +24.0
setup, FF                   +137.6          +135.8          +216.5          +215.6
hold, FF                    +11.8           +10.9           +7.9            +8.0
==========================  ==============  ==============  ==============  ==============

The top's straps gave back no timing. The tile's fix gave back 2.9 ps of setup
at SS and 0.9 ps of hold at FF on the same placement, and both stay positive.
Its grid and its padding were changed together, so this run does not say which
of the two costs the 2.9 ps.

5 Flat drop
===========

``scripts/flat_ir.py`` at 1.25 times the load on the pair before the fixes
gives the following:

.. code-block:: text

   rail    top %  tiles %  tile %  flat %  limit %  worst at (um)
   VDD      1.44     1.33    2.27    3.60      3.0  (270, 210)
   VSS      1.68     1.32    0.97    2.29      3.0  (525, 207)
   FLAT IR FAIL: VDD

The VDD peak is the south-east corner of the tile north of the spine next to
the channel at x 270 um. After the fixes the flat drop is 1.36 % on VDD and
1.37 % on VSS (r13).

The maps of each rail before and after the fixes are drawn by ``make
pictures`` with ``scripts/ir_map.py`` from the folders of section 7 and the
signed-off runs, each with its own scale in mV and in percent of 0.7 V. They
are listed in the next table.

==================  ==================================  =================================
Map                 Before (r15a, r15b)                 After (r12, r13)
==================  ==================================  =================================
tile, VDD           ``doc/images/ir_tile_before_VDD``   ``doc/images/ir_tile_after_VDD``
tile, VSS           ``doc/images/ir_tile_before_VSS``   ``doc/images/ir_tile_after_VSS``
flat, VDD           ``doc/images/ir_flat_before_VDD``   ``doc/images/ir_flat_after_VDD``
flat, VSS           ``doc/images/ir_flat_before_VSS``   ``doc/images/ir_flat_after_VSS``
==================  ==================================  =================================

6 Keep-out
==========

The keep-out removes the VDD bump at (37.3, 181.4), and the clock root and
register block gather 30 um east of it. With the midway straps the drop beside
the keep-out peaks at 0.48 % on VDD and 0.45 % on VSS in the column of clock
buffers at x 76 um (``clkbuf_leaf_18_clk`` at (76.9, 170.4) on VDD,
``_17247_`` at (76.2, 198.7) on VSS). Every node there lies within 3 um of a
strap on M5 to M7 and on an M9 strap, its nearest feed point is 11 to 23 um
away, and its 10 um square draws about 0.1 mW, a fifth of a square at the east
end. The peak is local, but it is the lowest of the spine's four and a third of
the top's limit.

Spreading the 20 clock buffers around the keep-out would move the clock root
and the leaves of the register block and the west spine, whose latency sets the
SM inputs' window at the tile pins (r08), so it was not tried. Straps on M8 and
M9 take no signal track, so one more strap of each net was tried in every 40 um
(``bump_strap_sets`` 0, 2, 4, 6 and 8, one strap every 4 um alternating VDD and
VSS, in place of 0, 2, 5 and 7). The feed points do not change.

Built through the normal flow from the floorplan, the denser M8 and M9 moved
21,991 of 26,064 placed instances, and the flow's routed setup estimate fell
from +30.2 to +6.4 ps, so the change cannot land as a plain setting. Rebuilt on
a copy of the signed-off placed database, as in section 1, the flow's estimate
was +29.9 ps setup and +8.1 ps hold, against +30.2 and +8.1 ps for the
signed-off layout.

The top's whole sign-off run of that layout (``build/signoff/wmc_top.fix2``)
gave the figures in the next table, read from its IR logs and its slack
reports at 18:25, before its DRC, coverage and mutant checks had ended.

==============================  ==============  ==============
Figure                          Signed off      Denser M8, M9
==============================  ==============  ==============
VDD worst drop                  0.86 %          0.80 %
VSS worst drop                  1.05 %          0.94 %
beside the keep-out, VDD / VSS  0.48 / 0.45 %   0.45 / 0.42 %
flat at 1.25 times, VDD / VSS   1.36 / 1.37 %   1.28 / 1.29 %
setup, func SS                  +17.3 ps        +15.4 ps
hold, func FF                   +8.0 ps         +8.0 ps
==============================  ==============  ==============

The denser straps gave back 1.9 ps of setup for 0.03 % beside the keep-out,
so the change is not made, and the keep-out peak stands at 0.48 % on VDD and
0.45 % on VSS. Its flat timing was not run.

7 Results
=========

The runs and their folders are listed in the next table.

====================================  ==============================================
Result                                Folder
====================================  ==============================================
tile layout before                    ``build/wmc_tile.ir_before``
tile power, IR and slack before       ``build/signoff/wmc_tile.ir_before`` and ``.timing``
top layout before                     ``build/wmc_top.ir_before``
top power, IR and slack before        ``build/signoff/wmc_top.ir_before`` and ``.timing``
flat IR before, maps                  ``build/own_checks/ir_before``
====================================  ==============================================

8 Failed or not checked
=======================

The top's first IR run before the fix stopped on a feed point:

.. code-block:: text

   ERROR ir           1 of 2 items passed
           error drop/VSS: power.sources: ['M9', 41.319, 215.44] lies on no wire of VSS

Without the midway straps the router's grid trims the M9 straps under the VSS
bump north of the keep-out short of two committed feed points, so the before
variant now writes its own feed points (926 against 928), which the top's
configuration takes with ``-D sources``. The top's IR and the flat IR before
were then run by hand with the same commands as the make target. Flat timing,
DRC, LVS and the rest of sign-off were not run on the before layouts, and no GDS
of the tile before was made. The before layouts rest on the signed-off placement
by construction: a flow rebuilt from its floorplan with another M8 and M9 set
places differently (section 6), so the r07 and r08 comparisons, on placements of
their own, are not repeated here.
