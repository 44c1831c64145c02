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

``make handoff`` gathers the views of both levels in ``build/handoff/``, one
folder a level. The files are listed in the next table.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``NAME.gds``               layout, with the standard cells and, at the top,
                           the tile merged in
``NAME.lef``               abstract: pins, supply pins and obstructions
``NAME_ss.lib``            timing view at SS, from the routed parasitics
``NAME_tt.lib``            timing view at TT
``NAME_ff.lib``            timing view at FF
``NAME.v``                 final netlist, with scan and clock tree
``NAME.spef``              extracted parasitics of the routed database
``NAME.func.sdc``          functional constraints
``NAME.shift.sdc``         scan shift constraints
=========================  ===================================================

The SDC files take their port delays from the mean clock arrival at the
port registers through the procedure ``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``, which they source, so reading them elsewhere needs that
procedure or the delays written out against the clock.

Each timing view is written in a session with one corner loaded, from the
SDC without its port driving cell, so the arcs hold no driver delay. The
views carry the clock port's latency as insertion delay. The power-virus
activity, the IR maps and the timing reports are written by ``make signoff``
under ``build/signoff/`` and ``build/own_checks/``; the flat IR maps of the
sign-off run are kept as ``doc/images/flat_ir_VDD.png`` and
``flat_ir_VSS.png``.

3 Pins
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

4 Power and bumps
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

At the power-virus load the block draws 153.7 mW, 16.4 mW in each tile. The
static drop at the top is 0.86 % on VDD and 1.05 % on VSS of its 1.6 % share,
and the flat drop of tiles and spine at 1.25 times that load is 1.36 % and
1.37 % against 3 %.

5 Clocks, resets and test
=========================

``clk`` (943 ps) enters on the west edge and drives one tree for the spine's
registers and the tiles' clock pins. ``reg_clk`` (5 ns) is the register
port's clock. Port budgets count from the mean clock arrival at the port
registers: 380 ps on the SM ports, 470 ps on the cache ports and 2.5 ns on the
register port, in and out. ``rst_n`` and ``reg_rst_n`` are asynchronous and
are synchronized inside the block. Scan runs in the ``shift`` mode over 35
chains from ``scan_in[34:0]`` to ``scan_out[34:0]`` with ``scan_en`` high;
``test_mode`` bypasses the reset synchronizers. Both are held low in
functional use.
