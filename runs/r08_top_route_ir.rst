=======================================
r08 Top clock tree, routing and IR drop
=======================================

The top was rebuilt from its floorplan with the routed tile's abstract, since
the earlier placement held a tile whose VDD straps lay 10.88 um apart where the
routed tile's lie 5.5 um apart. On the old abstract the top's M6 to M7 vias
missed the tiles' VDD, and one landed on VSS, so the first whole run failed
grid, macros and LVS. The rebuild takes about three minutes to placement.

The tile views carry their clock pin's tree latency (196 to 240 ps at SS,
117 to 139 ps at FF), which the tree builder takes as insertion delay. With an
LVT tree of BUFx12 buffers the SM inputs had a window of only 9 to 15 ps at the
tile pins between setup and hold, because the 5 % derates apply to the whole
latency. An SLVT tree with a BUFx24 root cut the mean spine latency from 529
to 451 ps and widened the window to 27 to 37 ps. The 20 clock buffers nearest
the keep-out (the root, 16 leaves of ``clk`` and 3 of ``reg_clk``) stand in one
column at x 66.7 to 67.9 um, 30 um east of it, along the register block's fence.

No core bump sits above the keep-out, so the first grid dropped most at those
clock buffers:

.. code-block:: text

   VDD worst  0.54 %  clkbuf_8_0_0_clk  (67, 149)
   VSS worst  0.68 %  clkbuf_7_0_0_clk  (68, 150)

M8 and M9 strap pairs were added midway between the bump rows and columns,
where they take no signal track. The results are given in the next table.

===================================  =================  =================
Figure                               no midway straps   midway straps
===================================  =================  =================
VDD worst drop                       0.54 %             0.42 %
VSS worst drop                       0.68 %             0.49 %
west spine beside the keep-out       0.54 / 0.68 %      0.35 / 0.40 %
setup / hold, extracted              +22.1 / +1.1 ps    +11.3 / +1.6 ps
===================================  =================  =================

The two layouts were placed separately, and the 11 ps of setup between them
comes from placement, not from the straps. Adding the straps after routing to
the first layout kept its timing but left VSS at 0.60 % beside the keep-out.

The whole sign-off run passed slack (setup +9.3 ps at SS, hold +2.7 ps at FF),
clocks, DRC, LVS, grid, macros, routing, bench, coverage and mutants. It failed
on four items: the SM ports have no buffer between the die pin and the tile pin,
because the SM nets run straight across the 2 um edge strip, which holds no
rows; ``levels``, because the tile's own run then still failed; ``record``; and
a pending row for IR that no longer covered anything. The IR figures above rest
on the tile power of the whole workload run (8.6 mW a tile), not on the
power-virus window, where a tile draws 16.1 mW, so the top's IR must be run
again with that window. The top holds 8,052 hold buffers, mostly on tile-to-
spine paths, because the tree is balanced at SS and the tiles' registers then
arrive early at FF; balancing at FF was not tried.
