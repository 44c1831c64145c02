==========================================
Warp Memory Coalescer Integration Notes
==========================================

1 Block
=======

``wmc_top`` is a hardened block of 550.638 x 362.880 um on ASAP7. It holds
eight ``wmc_tile`` partitions and the spine, and is signed off at 943 ps at
SS, 0.63 V, 100 C, with 5 % OCV and 28 ps of setup uncertainty. Ports,
protocols and registers are given in the Interface document, and the
design in the Specification.

2 Hand-off files
================

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder a level (``wmc_tile/``, ``wmc_top/``), and the timing reports into
``build/handoff/timing/``. Every file of a level folder is named after the
level (``NAME``) and listed in the next table.

=====================  ==========================================  ==============================================
File                   Contents                                    Made by
=====================  ==========================================  ==============================================
``NAME.gds``           layout, standard cells merged, and at the   ``scripts/merge_gds.py``,
                       top the tile merged into every instance     ``scripts/merge_top_gds.py`` (KLayout)
``NAME.lef``           abstract: pins, supply pins, obstructions   ``flow/NAME/views.tcl`` at SS
``NAME_ss.lib``        timing view at SS, 0.63 V, 100 C            ``flow/NAME/views.tcl``, one corner a session
``NAME_tt.lib``        timing view at TT                           as above
``NAME_ff.lib``        timing view at FF                           as above
``NAME.v``             final netlist, with scan and clock tree     ``finish.tcl`` of the level
``NAME_ss.spef``       extracted parasitics for the SS session     tile: ``views.tcl``, top: ``finish.tcl``
``NAME_tt.spef``       as above, TT                                as above
``NAME_ff.spef``       as above, FF                                as above
``NAME.func.sdc``      functional constraints                      ``constraints/``
``NAME.shift.sdc``     scan shift constraints                      ``constraints/``
``NAME.saif``          power-virus activity of the block           ``tools/activity.sh`` (section 7)
``NAME.saif.txt``      bench run, window and scope of the SAIF     ``flow/rules.mk``
``NAME.pins.saif``     the same activity by pin, tile ``u_tile_0``  ``scripts/saif_pins.py``
                       or the top
=====================  ==========================================  ==============================================

ASAP7 has one extraction rule set, so the three SPEF files of a level hold
the same extracted RC and the corners differ in their Liberty alone. The
tile's files are those its views were written from, and the top's are copies
of its final extraction.

The SDC files take their port delays from the mean clock arrival at the
port registers through the procedure ``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``, which they source. Reading them elsewhere needs that
procedure, or the delays written out against the clock.

Each timing view is written in a session with one corner loaded, from the
SDC without its port driving cell, so the arcs hold no driver delay. The
views carry the clock port's latency as insertion delay.

3 Checks of the hand-off
========================

The hand-off files were checked as the next table shows. The layout of both
levels passed its sign-off in runs r12 (tile) and r13 (top), and the views
are written from those routed databases.

==========================  ==================================================================
Files                       Check
==========================  ==================================================================
GDS, LEF                    DRC, LVS and the abstract of the sign-off runs r12 and r13.
                            ``scripts/check_abstract.py`` finds the sensor opening free on
                            every layer of the block's abstract.
Liberty                     The top's sign-off run r13 times the top with the tile's views.
Netlist, SPEF, SDC          ``scripts/handoff_timing.tcl`` reads exactly these files of each
                            level, one corner and mode a session (section 6).
Flat block                  ``tools/flat_timing.sh`` times both netlists and SPEF files with
                            the top's SDC, every tile annotated in place.
SAIF                        The workload run passes (BENCH PASS) on the routed netlists, and
                            ``scripts/saif_window.py`` fails unless every net adds up to the
                            window and the opening file lists the same nets.
==========================  ==================================================================

4 Pins
======

The pins sit on the die edges given in the next table.

==================================  ==========  ======================
Ports                               Edge        Layer
==================================  ==========  ======================
``sm0_*`` to ``sm3_*``              north       M5, straight above each tile pin
``sm4_*`` to ``sm7_*``              south       M5, straight below each tile pin
``cache0_*``, ``cache1_*``          east        M4 and M6, along the spine
``clk``, ``rst_n``, ``reg_*``,      west        M4 and M6, along the spine
scan and test ports
==================================  ==========  ======================

Every port that switches has a buffer inside the block. The SM ports' buffers
stand in a 3.24 um strip of rows between the core edge and each row of tiles,
so the SM wires outside the block need only reach the die edge.

5 Power and bumps
=================

The block takes its supplies on M9. The bumps lie on a 40 um array centred on
the die, in a checkerboard of VDD and VSS, and each lands on a pair of 1.6 um
M9 straps that run across the die under it. Every M9 strap is a pin of its
net in the abstract. M8 and M9 carry no signal.

The keep-out of 20 x 20 um at (25.319, 171.440) to (45.319, 191.440) um is
reserved for the thermal sensor and process monitor. It holds no cell and no
metal of the block on M1 to M9. The bump above it is the sensor's, and the
core's M8 and M9 straps are cut out of it, so the sensor's supply meets no
core metal. The abstract shows the opening free on every layer, which
``scripts/check_abstract.py`` checks.

6 Timing
========

``scripts/handoff_timing.tcl`` reports setup at SS and hold at FF in both
modes for each level from its hand-off netlist, SPEF and SDC, the top with
the tile's Liberty of the same corner. ``tools/flat_timing.sh`` writes the
same reports flat across the block. Each report holds the worst slack, WNS,
TNS and the three worst paths of every path group. The results of the
hand-off reports are given in the next table, in ps.

========  =====  ===========  ==========  ============  ======================================
Level     Mode   Setup at SS  Hold at FF  Sign-off      Worst setup path
========  =====  ===========  ==========  ============  ======================================
tile      func   7.2          10.8        7.4, 10.9     ``reply1_sector[1]`` to the reply buffer
tile      shift  7511.4       10.8        7510.0, 10.9  ``sm_req_valid`` to the ready flop
top       func   21.8         8.1         17.3, 8.0     ``sm5_req_valid`` to the tile pin
top       shift  6458.8       8.1         6454.3, 8.0   ``sm5_req_valid`` to the tile pin
flat      func   22.4         8.1         ``-``         ``sm5_req_valid`` to the tile's ready flop
flat      shift  6459.4       8.1         ``-``         ``sm5_req_valid`` to the tile's ready flop
========  =====  ===========  ==========  ============  ======================================

The sign-off column gives setup and hold of runs r12 (tile) and r13 (top).
No endpoint fails in any session. The sign-off run extracts its own
parasitics, so its figures differ from the hand-off reports by a few ps.
Short excerpts of every report are kept in ``runs/excerpts/handoff_timing.txt``.

Each flat session also compares the time that the top delivers at every tile
pin with the tile's own budget of that mode, counted from the mean register
clock arrival of the pin's tile at the session's corner, and writes the table
as ``flat_pins.MODE.CORNER.txt`` beside its report. A pin below its budget
fails the session. On the release 1.0 layouts every session has such pins,
mostly at the SM ports, although every flat slack is positive (run r17).

7 Power-virus activity
======================

The activity is that of the testbench's workload run (``+test=workload``,
seed 1, 0.943 ns clock), in which every SM port takes a warp every four cycles
with all threads active and both cache ports return a sector every cycle. It
is taken over the sign-off power window, 1300 to 1860 ns of the run.
``tools/activity.sh`` runs the testbench on the routed netlists of both levels,
with two-state cell models that ``scripts/cell_models.py`` writes from the
kit's Liberty, and ``tb/wmc_activity.cpp`` opens the SAIF at the first event
of the window and closes it at its end. The SAIF covers every net of the
block, scope ``TOP/wmc_tb/dut`` for the top and ``TOP/wmc_tb/dut/u_tile_0``
to ``u_tile_7`` for the tiles (559,509 nets over 559.792 ns).

The sign-off power check writes its activity in a form of its own, from a
simulation of its own, so that file is not handed off. The SAIF is written
from the same bench run and window instead. Its clock and tag toggle counts
equal those of the sign-off activity (1,186 clock transitions in the window),
but some data nets differ (``sm0_rsp_data[0]`` 185 against 211 transitions).
The SAIF is written by net, and its net names are those of the netlists.
OpenROAD's ``read_saif`` takes only pin entries of leaf instances and the
ports of the scope, so on the tile's netlist it annotates the 1,254 ports
alone. ``scripts/saif_pins.py`` therefore also writes the activity by pin,
each pin taking that of its net, for ``u_tile_0`` against the tile netlist
and for the top against its own. Read into OpenROAD at TT with the tile's
SPEF and propagated clocks, the tile's pin file annotated 230,119 pins and
gave 16.6 mW (sequential 7.00, combinational 6.63, clock 2.92 mW), against
16.37 mW in the sign-off run r12. This comparison was made by hand on the
hand-off files of the r12 layout and is not part of ``make handoff``.

The sign-off figures at this load are given in the next table. The drop of the
two levels adds, and its limit is shared as the Specification, section 12,
derives.

=========================  ===========  ========  ========  ========
Level                      Run          Power     IR VDD    IR VSS
=========================  ===========  ========  ========  ========
tile, power-virus load     r12          16.4 mW   0.23 %    0.20 %
top, power-virus load      r13          153.7 mW  0.86 %    1.05 %
flat, 1.25 times the load  own check    ``-``     1.36 %    1.37 %
=========================  ===========  ========  ========  ========

The flat limit is 3 % per rail. The maps of each rail, for the tile and flat
across the block, before and after the IR fixes, are kept in ``doc/images/``
as ``ir_tile_after_VDD.png``, ``ir_flat_after_VSS.png`` and so on. Each has a
scale in mV and in percent of the 0.7 V supply, the worst point, the bumps,
the keep-out and the tile outlines.

8 Clocks, resets and test
=========================

The block has the two clocks given in the next table. Both enter on the west
edge, and they are asynchronous to each other. The latency is the sign-off
figure of the clock tree from the clock port to the registers.

===========  ==========  ===========  ======================================  ============================
Clock        ``func``    ``shift``    Drives                                  Latency
===========  ==========  ===========  ======================================  ============================
``clk``      943 ps      10 ns        spine registers and every tile's        452 ps at the top (r13),
                                      ``clk`` pin                             227 ps inside a tile (r12)
``reg_clk``  5 ns        10 ns        register port side of the spine         ``-``
===========  ==========  ===========  ======================================  ============================

Port budgets count from the mean clock arrival at the port registers: 380 ps
on the SM ports, 470 ps on the cache ports and 2.5 ns on the register port,
in and out. The tile's clock pin sits on its spine edge, and the top's tree
balances the tiles' insertion delay from their Liberty views.

The resets are given in the next table. Each is asynchronous at the pin and
synchronized inside the block by two flip-flops, and every register is reset
synchronously. Their effect and minimum lengths are given in the
Specification, section 9.

==============  ======  ===========  ======================================
Reset           Active  Clock        Minimum length at the pin
==============  ======  ===========  ======================================
``rst_n``       low     ``clk``      8 ``clk`` cycles
``reg_rst_n``   low     ``reg_clk``  4 ``reg_clk`` cycles (20 ns)
==============  ======  ===========  ======================================

Scan runs in the ``shift`` mode with ``scan_en`` and ``test_mode`` held at 1,
and both are held at 0 in functional use. ``test_mode`` bypasses the reset
synchronizers. Every flip-flop is an SDFH, whose QN output inverts the chain.
The 35 chains are numbered as in the next table, on ``scan_in[34:0]`` and
``scan_out[34:0]``.

==================  =============================  ============
Index               Chain                          Clock
==================  =============================  ============
``4 t + c``         tile ``t`` (0 to 7), chain c   ``clk``
                    (0 to 3)
32, 33              spine                          ``clk``
34                  spine                          ``reg_clk``
==================  =============================  ============

Each tile has its own ``scan_in[3:0]`` and ``scan_out[3:0]`` on the spine edge.
Every chain is shifted through in simulation by ``scripts/scan_shift.sh`` at
both levels, one of the own checks of ``make signoff``.
