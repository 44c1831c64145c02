================================================
r11 Grown tile outline, SM port strips and freeze
================================================

The first full pass (r07 to r09) left four misses: the routed tile at 56.0 %
utilization against 52 %, 4,864 SM ports with no buffer at the top, flat hold
of -1.4 ps on SM inputs, and the top's IR taken over the whole workload run.
This pass fixed them in the outline, the constraints and the top floorplan,
made one RTL change, and ran both levels through sign-off again.

Tile outline and SM-input hold
==============================

The tile outline is sized from the synthesized area at 52 %. Growth at
placement was 6 %, but the tree and hold repair add about 8 % more, so the
growth factor became 1.14 and the routed tile lands at 52.6 % (placed 48.3 %,
held by the floorplan check to 52 / 1.08). Flat timing read the SM input paths
4 ps worse than the tile's view, so the tile's SM inputs now take a hold
budget of -10 ps. Tile hold after routing is +10.9 ps, flat hold +8.1 ps,
where the worst path is now inside the spine.

SM port buffers
===============

The tiles sat against the core edge and no row lay between them and the die
edge. A strip of 12 rows (3.24 um) now lies outside each row of tiles, and
``buffer_ports`` places every SM buffer in it, straight across from its die
pin and tile pin.

Three faults came up on the way. The sign-off placement check stopped with
``vector::_M_range_check: __n (which is 647) >= this->size() (which is 197)``,
because the rows left gaps in y between the strips and the spine; rows added
at every height in a scratch copy made it pass, so the rows now run through
the channels, without taps and under placement blockages. With those rows the
placer spread 12,000 spine cells into the strips, and global routing overflowed
along the north edge (capacity 36, usage 65); the strips are now blocked
during global placement. The register-block fence then took the channel
blockages for the keep-out and covered 440 um of the spine (top-level
utilization 61 % at placement, WNS -4,094 ps); it now finds the keep-out by its
M7 obstruction. The abstract first carried the keep-out's own blockages on M1
to M9; they are taken off before it is written, and ``check_abstract.py``
shows the opening free on every layer.

RTL check and freeze
====================

The tile's first whole run on the new outline failed one check:

.. code-block:: text

   FAIL  rtl  4 of 5 items passed
     fail registers: 340 of 12044 registers' next states differ from the RTL
     note: 3 registers of the final netlist have no partner:
           u_sort.g_layer[3].next[7][43], u_sort.g_layer[5].next[7][43], u_sort.valid_q[3]

The RTL read the unpacked ``valid_q`` with its entries reversed, so entry 3 met
the input wire. As a packed vector it keeps its indices, synthesis gives the
same netlist, and the check passes. RTL freeze was declared with this change.

Results
=======

The figures before and after are compared in the next table.

==================================  =================  =================
Figure                              r08d and r09       r11
==================================  =================  =================
tile outline                        124.7 x 145.8 um   129.276 x 150.930 um
tile utilization, routed            56.0 %             52.6 %
tile setup / hold                   +8.9 / +11.3 ps    +7.4 / +10.9 ps
die                                 532.4 x 345.8 um   550.638 x 362.880 um
unbuffered SM ports                 4,864              0
top setup / hold                    +9.3 / +2.7 ps     +17.3 / +8.0 ps
flat setup / hold                   +15.6 / -1.4 ps    +22.4 / +8.1 ps
top IR VDD / VSS, power virus       not run            0.86 / 1.05 %
flat IR at 1.25 times               0.78 / 0.81 %      1.36 / 1.37 %
==================================  =================  =================

The earlier flat IR figure rested on 8.6 mW a tile; the new one on the
power-virus window, 16.4 mW a tile and 153.7 mW for the block. The top's whole
run failed only on three pending rows that no longer covered anything, so it
was run again once they were removed, after two more bench checks (r12 and r13).
