=====================================
r14 Hold buffers by class and cause
=====================================

1 Method
========

The signed-off layouts of r12 (tile) and r13 (top) hold 7,905 and 6,022
buffers named ``holdN``, which only hold repair adds. Eight tiles and the top
carry 69,262 of them. ``scripts/hold_classes.tcl`` (``make hold-classes``)
reads a routed database, follows every hold buffer to the pins that it drives,
removes exactly those buffers by name, and times hold on placement estimates at
both corners with the scan enable free, as the repair does. Each load is put in
a class by the start and end of its worst hold path, and each buffer in the
class of most of its loads. A load on a scan input (SI) belongs to the shift
mode, every other load to the functional mode. The columns "under margin" count
the loads whose slack lies below the margin of the repair at each corner, so
they name the corner that asked for the buffer. The tile repairs to 15 ps and
the top to 10 ps beyond the SDC's 8 ps of hold uncertainty. Slacks are capped
at 40 ps.

2 Classes before repair
=======================

The tile's hold buffers (r12 layout) are listed by class in the next table.

==============================  =======  ========  =====  ==============  ==============  =======  ========  ========
Class                           Buffers  Area um2  Loads  Under margin    Under margin    Fail at  Worst FF  Worst SS
                                                          FF              SS              FF       ps        ps
==============================  =======  ========  =====  ==============  ==============  =======  ========  ========
scan QN to SI (shift)           5,253    400.2     5,058  4,484           30              127      -12.3     -3.9
input port to flop (func)       2,611    230.6     1,997  1,984           1,516           1,411    -30.3     -19.8
scan_in to first SI (shift)     12       1.1       4      4               4               4        -27.1     -37.8
scan_en to SE                   5        0.4       4      0               0               0        17.5      22.2
flop to flop (func)             24       1.7       24     6               0               0        13.5      40
total                           7,905    634.0
==============================  =======  ========  =====  ==============  ==============  =======  ========  ========

The input-port loads are the reply buses (reply1_data 973 loads, reply0_data
574, tags and sectors 76) and the SM request port (sm_req_addr 351, sm_req_mask
9). The top's buffers (r13 layout) are listed in the next table.

==============================  =======  ========  =====  ==============  ==============  =======  ========  ========
Class                           Buffers  Area um2  Loads  Under margin    Under margin    Fail at  Worst FF  Worst SS
                                                          FF              SS              FF       ps        ps
==============================  =======  ========  =====  ==============  ==============  =======  ========  ========
cache port to spine (func)      2,885    247.6     617    615             615             615      -54.3     -58.7
tile to spine (func)            1,817    160.9     374    314             1               266      -32.1     8.9
inside the spine, scan (shift)  1,206    96.2      584    412             5               125      -21.4     6.9
inside the spine (func)         67       4.9       50     0               0               0        14.3      40
tile to output port (func)      36       3.1       20     0               0               0        28.2      40
scan ports (shift)              11       1.0       6      3               3               3        -33.4     -28.5
total                           6,022    513.9
==============================  =======  ========  =====  ==============  ==============  =======  ========  ========

No buffer stands on a spine-to-tile path. At FF the top keeps at least
89.7 ps of hold at the tiles' reply pins and 40.4 ps at their SM pins.

3 Causes
========

3.1 Scan links in the tile
--------------------------

A scan link runs from one flop's QN straight to the next flop's SI. Before
repair the links averaged 10.3 ps of hold slack at FF, and only 127 of 5,058
failed. The 15 ps margin bought the other 4,357 loads their buffers, so about
two links in five took one. The margin was set for paths that the top's flat
timing reads 4 to 6 ps worse than the tile alone. A flat FF shift session on
the r12 and r13 layouts read 4,596 of the tile's SI endpoints within 0.03 ps of
the tile alone, so that allowance does not apply to them. Only the 4 ps that
extraction takes off the estimate does.

The links are ordered by location, so neighbours often hang on different clock
gates, as the next table shows.

===========================  =====  ============  ===========
Clock pins of the link       Loads  Under 15 ps   Mean slack
===========================  =====  ============  ===========
other clock-gate group       4,729  4,225         10.2 ps
same group, other leaf       276    229           12.1 ps
same leaf                    53     30            14.8 ps
===========================  =====  ============  ===========

The gate groups cost about 4.6 ps a link on average, and every link that
fails crosses leaves, but links on one leaf still fall short of 15 ps, so a chain order by
clock leaf alone would not remove the buffers. The slack of the scan loads at FF
before repair, ports included, is spread as follows: 131 below 0 ps, 1,215 from 0 to 8 ps,
3,142 from 8 to 15 ps and 577 above.

3.2 Input ports of the tile
---------------------------

The reply buses and the SM addresses take their buffers at both corners,
because the tile's SDC gives the spine inputs a hold budget of 0 ps and the SM
inputs -10 ps from the mean register arrival. At the top the replies leave a
spine register and cross the reply bus, and reach the tile pins with at least
89.7 ps to spare at FF. The buffers of the reply buses, about 2,000 in each
tile, pad a path that the spine already makes long. Moving hold budget from the
spine into the tile needs a new budget in the Specification, section 8, and the
tile's sign-off configuration, which holds every input's minimum delay at 0 ps
at most. It was not tried here.

3.3 Cache reply inputs of the top
---------------------------------

The cache reply inputs have a hold budget of 0 ps from the mean arrival. On the
placement estimate the reply registers are clocked up to 80 ps after the
register that the budget counts from (541 against 462 ps at SS), so they miss
at both corners. Extracted, the sign-off run r13 put every port register within
12.6 ps of the mean, so the estimate of the top's clock trunks, on which the
tree's repair runs, reads these registers late, and most of the 2,885 buffers
are likely more than extraction needs. This was not changed here.

3.4 Tile to spine
-----------------

These paths ask for buffers at FF only (314 loads under the margin at FF, 1 at
SS). The top's tree is balanced at SS against the tiles' insertion delay
(196 to 240 ps at SS, 117 to 139 ps at FF in the tiles' views), so at FF the
tile pin sees its clock at 177 ps and the spine register at 380 ps:

.. code-block:: text

   u_tile_1/clk                                       177.4
   u_tile_1/issue0_line[0]                            350.0   data arrival
   u_spine.g_port[0].g_tile[1].u_buffer.arrived_request[13]$_DFF_P_/CLK
                                                      380.5
   slack at FF, before repair                         -32.1

A tree target that holds at both corners was not tried.

3.5 Scan links in the spine
---------------------------

The spine's links have the same cause as the tile's at a margin of 10 ps, and
the same spread of gate groups. They stay as they are, since the top's margin
leaves little to gain.

4 Fix attempt
=============

The scan links of the tile were given a margin of their own. Hold repair runs
twice after the tree and after global routing: first with the SI checks cut
(``set_disable_timing -from CLK -to SI`` on every scan flop) at 15 ps, then with
them restored at 8 ps (``scan_hold_margin`` in the tile's settings,
``flow/common/hold_repair.tcl``). The 8 ps keep the 4 ps that extraction takes
off the estimate with as much again to spare. The top was left at one pass of
10 ps. Each build ran the tile and then the top from RTL in the branch's own
build folder (``make layout THREADS=4``), and the top read the new tile views.
The builds are compared in the next table, with the figures of the final stage
(extracted parasitics, the top timed through the tile views).

==========================  ============  ===========  ===========  ===========  ===========
Figure                      r12 and r13   Build 1      Build 2      Build 3      Build 4
==========================  ============  ===========  ===========  ===========  ===========
tile hold buffers           7,905         5,536        5,538        5,537        5,456
tile scan-link buffers      5,253         2,390        not read     not read     2,316
tile hold buffer area       634.0 um2     437.8 um2    not read     not read     436.8 um2
tile design area            9,946 um2     9,756 um2    not read     not read     9,777 um2
tile setup / hold, final    +13.7 / +10.8 +13.4 / +3.5 not read     +12.9 / +3.3 +9.2 / +3.5
top hold buffers            6,022         5,404        6,853        6,078        8,828
top setup / hold, final     +30.2 / +8.1  +1.1 / +8.1  +1.0 / +8.2  -2.4 / +3.9  -20.4 / +6.7
==========================  ============  ===========  ===========  ===========  ===========

The margin did what was asked of it in the tile: the scan-link buffers fell
from 5,253 to about 2,300 in every build, 2,900 fewer in each tile and about
23,000 fewer in the block. The tile's worst hold at the final stage fell from
+10.8 to +3.5 ps, on a functional path (``u_beat_buffer.g_entry[1].data_q[388]``
to ``u_sort.valid_q[3]``), not on a scan link.

The top lost its setup window at the SM ports each time. In build 1 the route
stage of the tile padded the reset path into ``u_input.sm_req_ready`` with a
buffer on the last net before its D input, which also ends the sm_req_valid
path, and the tile's setup slack on that path fell from 54.4 to 24.8 ps:

.. code-block:: text

   rebuffer3018/Y (INVx4_ASAP7_75t_SL)         1024.9
   hold14322/Y (BUFx2_ASAP7_75t_R)             1067.9   +43.0
   u_input.sm_req_ready$_SDFF_PP0_/D           slack 24.8 (tile, 400 ps budget)
   sm2_req_valid to u_tile_2/sm_req_valid      slack +1.1 (top, final stage)

The tile's budget of 400 ps on sm_req_valid is about 24 ps looser than what the
top gives at the final stage, and about 37 ps looser than what the top's
sign-off reads (r13: +30.8 ps at the final stage, +17.3 ps in sign-off, with
54.4 ps in the tile). The signed-off layout holds that window by the chance of
where its hold buffers fell. Build 2 kept the D net from hold repair, and the
buffer moved one net up. Build 3 kept every net from the last gate to D, and
six hold buffers for the SM address flops then stood after the capture mux that
sm_req_valid drives (``u_input.s0_addr[255]``, top -2.4 ps). Build 4 added 40 ps
to the sm_req_valid budget in the tree and routing stages only. Its tile gave
the top's SM request paths their window back, but the top's repair then put
4,256 hold buffers on the SM return outputs (seven in series on
``sm1_rsp_data[218]``), which cost setup there (-20.4 ps). Removed, those loads
show at least +26.5 ps of hold at FF, so the top's tree-stage estimate asked
for them. Their cause was not found in the time of this run.

5 Results and what was not run
==============================

The whole sign-off run of the build 4 tile (``signoff run signoff/wmc_tile.toml
-j 4 --out build/signoff/wmc_tile.hold``, started 17:46) had passed every check
that had ended by 18:36: lock, placement, size, design, structure, grid, lvs,
equiv, crossings, bench, coverage, routing, power, electrical, parasitics,
slack, corners, ir and rtl. Its figures are compared with r12 in the next table.

=================================  ============  =========================
Figure                             r12           r14 build 4 (partial run)
=================================  ============  =========================
hold buffers                       7,905         5,456
hold buffer area                   634.0 um2     436.8 um2
power at the power-virus window    16.37 mW      16.6 mW
IR drop VDD / VSS                  0.23 / 0.20 % 0.24 / 0.21 %
setup, func SS                     +7.4 ps       +3.1 ps
hold, func and shift FF            +10.9 ps      +5.2 ps
=================================  ============  =========================

The tile alone passed every check that ended with the scan margin, and its power did not
fall, so the scan-link buffers switch little under the power-virus load, which
runs in the functional mode. The top was not signed off, because its final
stage already missed setup by 20.4 ps. The top's whole run, flat timing and
flat IR were therefore not run on any of the four builds, and the top's power
and IR after the change are not known. DRC and gate-level simulation passed later in the
same run. The run was stopped at 18:45 with only the mutant check open, so it
has no verdict.

The flow change is taken back, and the signed-off layout of r12 and r13 stays.
The classes and ``make hold-classes`` stay. The next steps, by size of the
gain, are these:

- the scan margin again, once the tile's budget on sm_req_valid matches what
  the top delivers, so that no hold buffer can take the top's window
- the hold budget of the reply buses between the levels, which needs the
  specification's budget changed (about 2,000 buffers a tile)
- the top's estimate of its clock trunks against extraction at the cache reply
  registers (most of 2,885 buffers)
- a top tree that holds at both corners for the tile-to-spine paths (1,817)
