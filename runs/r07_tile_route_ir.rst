==========================================
r07 Tile clock tree, routing and IR drop
==========================================

1 Run
=====

The placed tile was taken through the clock tree, global and detailed
routing, fill and extraction (``flow/wmc_tile/cts.tcl``, ``route.tcl`` and
``finish.tcl``), streamed to GDS by ``scripts/merge_gds.py`` and signed off
whole. Every layout and timing check passed. Static IR drop passed only after
the grid was rebuilt, as described below.

2 Clock gate setup
==================

The first tree missed setup by 8.2 ps from ``reply0_valid`` to the enable of
``u_reply_buffer.g_entry[7].u_gate.u_cell``. The tree had sized every clock
gate up to the ICGx8DC cells, whose enable setup is 83 ps at SS against 45 ps
for ICGx5::

    600.0  872.3 ^ input external delay
   -83.3  986.9   library setup time
           -8.2   slack (VIOLATED)

The DC gates were barred from layout repair (``layout_dont_use_cells``), and
the tree then met setup by 5.7 ps before routing.

3 IR hot spots
==============

With the power-virus window of the workload run (1300 to 1860 ns), the
first routed tile dropped 1.90 % on VDD and 1.24 % on VSS against the limit
of 0.8 %. The voltage maps placed both hot spots at the edges of the core.
The M6 straps at a 10.8 um pitch ended 8 um short of the south edge on VDD
and 10 um short of the north edge on VSS, so the outer rows were fed along
the 0.12 um M5 straps alone. These rows hold the spine-edge input buffers and
hold buffers (VDD, ``input5539`` at 90.8, 1.35 um) and the SM input flops and
leaf clock buffers (VSS, ``clkbuf_leaf_120_clk`` at 83.0, 140.9 um). A second
spot lay where the gated subtrees of the thread table gather (73 to 80 um,
41 to 46 um).

Both strap layers were moved to a 5.4 um pitch, so that every row lies
within 4.7 um of an M6 strap of each net, and M5 was widened to 0.216 um.
Clock buffers and clock gates were given 10 sites of padding on either side.
The straps take about 11 % of the M5 and 14 % of the M6 tracks. Global
routing still had no edge over its real capacity (26 edges one track over the
adjusted capacity, against 15 before).

The results are compared in the next table.

==========================  ================  ================
Figure                      10.8 um grid      5.4 um grid
==========================  ================  ================
power at the window         15.87 mW          16.14 mW
VDD drop                    1.90 %            0.28 %
VSS drop                    1.24 %            0.21 %
setup slack, func SS        not run           8.9 ps
hold slack, func FF         not run           11.3 ps
router violations           0                 0
design area (no fill)       9,632 um2         9,866 um2
==========================  ================  ================

4 Open items
============

The first whole run (06:07) also failed the bench, gatesim, coverage and
mutants on an idle cache-port check of the testbench that was then too strict
during a core reset, and the RTL check found ``u_sort.valid_q[3]`` of the final
netlist without a partner for ``u_beat_merge.merged_valid``. The second whole
run (07:13 to 07:50, commit 1c47615 for RTL and bench) passed every check but
three: structure, on 16 unread byte-in-word address bits with no ``[[allow]]``
entry; ir, on a pending row that covered nothing once the drop passed; and
record, because ``runs/signoff.csv`` had no row yet. The power window is given
in nanoseconds and must follow the workload run if its timing changes. Flat
timing with the top and the ECO path were not run here.
