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
