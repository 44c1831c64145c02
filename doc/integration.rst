==========================================
Warp Memory Coalescer Integration Notes
==========================================

1 Block
=======

``wmc_top`` is a hardened block of 535.950 x 354.240 um on ASAP7 (releases
2.0, 2.1 and 2.2; release 1.1 is 550.638 x 362.880 um). It holds
eight ``wmc_tile`` partitions and the spine, and is signed off at 943 ps at
SS, 0.63 V, 100 C, with 5 % OCV and 28 ps of setup uncertainty, and at 892 ps
in the 1.12 GHz grade, release 2.2. Ports,
protocols and registers are given in the Interface document, and the
design in the Specification.

Release 2.1 is release 2.0 with a register map change made by an ECO on its
routed top (Specification, section 15). Its outline, pins, pin order, abstract
outline and tile are release 2.0's, so a chip floorplan built for 2.0 takes
2.1 unchanged. The top's cells inside the register block's fence change, so
every view of the top (GDS, LEF obstructions, Liberty, netlist, SPEF, SDC) is
made again and must replace release 2.0's. The tile's views are release
2.0's. For software the register map changes in two places (Interface,
section 9.2). REVISION at 0x03 reads 0x00000201, where release 2.0 reads 0,
and a write of any value to a counter (0x10 to 0x1D) clears it, where release
2.0 ignores the write. Drivers that wrote the counters expecting no effect
must be checked.

Release 2.2 is the 1.12 GHz speed grade of release 2.1: the same RTL, register
map and function, signed off at 892 ps at SS with the same OCV and
uncertainties (Specification, section 16). It is pin-compatible with release
2.1. The outline, ports, pins, pin order, bump array and top grid are 2.1's,
and the abstract keeps 2.1's outline, pins and sensor opening, so a chip
floorplan built for 2.1 takes 2.2 in the same place. Both levels are built
again from synthesis, so every view of both levels (GDS, LEF obstructions,
Liberty, netlists, SPEF, SDC, SAIF) is new and must replace 2.1's; a 2.1 view
must never be mixed with a 2.2 one. The top's port budgets are unchanged
(380 ps on the SM ports, 470 ps on the cache ports, 2.5 ns on the register
port), since they are the SMs' and the cache's delays, and so are the register
clock (5 ns) and scan shift (10 ns). The latency and warp interval are the
same in cycles, so they are 5.4 % shorter in time. Power rises with the clock
(section 7), and REVISION still reads 0x00000201, since it names the release
of the RTL.

2 Hand-off files
================

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder a level (``wmc_tile/``, ``wmc_top/``), and the timing reports into
``build/handoff/timing/``. Every file of a level folder is named after the
level (``NAME``) and listed in the next table.

=========================  ============================================  ==============================================
File                       Contents                                      Made by
=========================  ============================================  ==============================================
``NAME.gds``               layout, standard cells merged, and at the     ``scripts/merge_gds.py``,
                           top the tile merged into every instance       ``scripts/merge_top_gds.py`` (KLayout)
``NAME.lef``               abstract: pins, supply pins, obstructions     ``flow/NAME/views.tcl`` at SS
``NAME_ss.lib``            timing view at SS, 0.63 V, 100 C              ``flow/NAME/views.tcl``, one corner a session
``NAME_tt.lib``            timing view at TT                             as above
``NAME_ff.lib``            timing view at FF                             as above
``NAME.v``                 final netlist, with scan and clock tree       ``finish.tcl`` of the level
``NAME_ss.spef``           extracted parasitics for the SS session       ``scripts/handoff_spef.tcl`` (OpenROAD)
``NAME_tt.spef``           as above, TT                                  as above
``NAME_ff.spef``           as above, FF                                  as above
``NAME.MODE.CORNER.sdc``   stand-alone constraints of one mode           ``scripts/handoff_sdc.tcl`` (OpenROAD),
                           (``func``, ``shift``) at one corner           from ``constraints/NAME.MODE.sdc``
                           (``ss``, ``tt``, ``ff``), six a level
``NAME.saif``              power-virus activity of the block             ``tools/activity.sh`` (section 7)
``NAME.saif.txt``          bench run, window and scope of the SAIF       ``flow/rules.mk``
``NAME.pins.saif``         the same activity by pin, tile ``u_tile_0``   ``scripts/saif_pins.py``
                           or the top
=========================  ============================================  ==============================================

ASAP7 has one extraction rule set, so the three SPEF files of a level hold
the same extracted RC and the corners differ in their Liberty alone. They are
extracted in OpenROAD from the level's final DEF with the platform's rules and
via resistances, as the sign-off extracts, and equal the sign-off's
parasitics apart from the file header. The router's own extraction of the
same layout reads the tile's worst setup slack 1.7 ps lower, so it is not
handed off.

The SDC files stand alone. Each reads no other file and calls no procedure,
and every port delay in it is a number against its clock. The committed
constraints count the port budgets from the mean clock arrival at the
registers, through a procedure of the sign-off command that picks the
register nearest that mean as the reference pin. ``scripts/handoff_sdc.tcl``
reads the committed SDC of the mode in a timing session on the routed
layout at the corner, writes the constraints out as the timer holds them,
and replaces each reference pin by that register's clock arrival at the
corner. The late arrival is taken for a ``-max`` delay and the early one for
a ``-min`` delay, and it is added to an input delay and taken from an output
delay. The clocks stay propagated. A file therefore holds for its corner and
layout only, and its header names the corner, the layout, the reference
registers and their arrivals. The next table gives the reference registers
and arrivals of the release 2.0 layouts at SS (runs r28 and r29).

=====  ===========  ==========================================================================  ============
Level  Clock        Reference register clock pin                                                Early, late
=====  ===========  ==========================================================================  ============
tile   ``clk``      ``u_thread_table.g_entry[6].g_step[0].tag_q[0]$_DFF_P_/CLK``                211.0, 245.1
top    ``clk``      ``u_spine.g_port[0].g_tile[0].u_buffer.g_entry[0].stored[29]$_DFF_P_/CLK``  411.4, 470.0
top    ``reg_clk``  ``u_spine.u_register_port.reg_rdata[17]$_DFFE_PP_/CLK``                     73.2, 84.5
=====  ===========  ==========================================================================  ============

The arrivals are in ps, for both modes. Read in OpenROAD with the same
layout and SPEF, the stand-alone files at SS of the tile's ``func`` mode and
of both modes of the top gave the committed SDC's setup and hold slack at
every port within 0.001 ps. The other files were compared by their worst
slack alone (section 6). The session that writes a file reads the sequential
libraries from copies without the clock-gate arc condition
``(ENA) + (!ENA * SE)``, because OpenSTA passes no clock edge through a
clock gate whose enable is held at 1 and would leave the gated registers of
the ``shift`` mode out of the mean, as the sign-off does not.

Each timing view is written in a session with one corner loaded, from the
SDC without its port driving cell, so the arcs hold no driver delay. The
views carry the clock port's latency as insertion delay. In the tile's SS view
each port's arcs are moved by that port's setup slack in the tile, so the
view asks for the tile's port budgets (Specification, section 10.6) and not
for what the tile would still tolerate. The FF and TT views give the tile's
own arcs.

3 Checks of the hand-off
========================

The hand-off files were checked as the next table shows. The layout of both
levels passed its sign-off in run r29 (release 2.0, commit ``2557f6f``, the
layouts of run r28 byte for byte), and the views are written from those
routed databases.

==========================  ==================================================================
Files                       Check
==========================  ==================================================================
GDS, LEF                    DRC, LVS and the abstract of the sign-off run r29.
                            ``scripts/check_abstract.py`` finds the sensor opening free on
                            every layer of the block's abstract.
Liberty                     The top's sign-off run r29 times the top with the tile's views.
Netlist, SPEF, SDC          ``scripts/handoff_timing.tcl`` reads exactly these files of each
                            level, one mode and corner a session, and
                            ``scripts/handoff_compare.py`` holds every worst slack to within
                            1 ps of the sign-off run of the same layout (section 6).
Flat block                  ``tools/flat_timing.sh`` times both netlists and SPEF files with
                            the top's SDC, every tile annotated in place.
SAIF                        The workload run passes (BENCH PASS) on the routed netlists, and
                            ``scripts/saif_window.py`` fails unless every net adds up to the
                            window and the opening file lists the same nets. The power that
                            each level's pin SAIF gives must lie within 5 % of the sign-off
                            run's (section 7).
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

Release 2.0 is a derivative of release 1.1 on a smaller outline
(Specification, section 11.2), so its SM ports stand elsewhere. The bump
array is centred on the die in both releases, so a block placed with its bump
array on the chip's array keeps its centre. Every SM port keeps its edge and
moves as the next table gives (um), from the die origin and from the die
centre. The map of every port is ``doc/sm_pin_map.csv``, made by
``scripts/sm_pin_map.py`` from the two routed top layouts.

==============  ======  ==================  ==================  ==============
Ports           Edge    Move from origin    Move from centre    Move in y,
                        in x                in x                from centre
==============  ======  ==================  ==================  ==============
``sm0``         north   -3.70 to 0.00       +3.65 to +7.34      -4.32
``sm1``         north   -7.30 to -3.60      +0.05 to +3.74      -4.32
``sm2``         north   -11.04 to -7.34     -3.70 to 0.00       -4.32
``sm3``         north   -14.78 to -11.09    -7.44 to -3.74      -4.32
``sm4``         south   -3.70 to 0.00       +3.65 to +7.34      +4.32
``sm5``         south   -7.30 to -3.60      +0.05 to +3.74      +4.32
``sm6``         south   -11.04 to -7.34     -3.70 to 0.00       +4.32
``sm7``         south   -14.78 to -11.09    -7.44 to -3.74      +4.32
==============  ======  ==================  ==================  ==============

Within a column the pins close up by the tile's width ratio (125.604 against
129.276 um), so an abutting SM takes the new pin map and not a shifted copy
of the old one. The sensor and process-monitor site, the keep-out of
20 x 20 um for cells and M1 to M7 with M8 and M9 cut, is centred at
(27.975, 177.120) um from the die origin, 240 um west of the die centre on
the middle bump row, under the bump that feeds the sensor.

5 Power and bumps
=================

The block takes its supplies on M9. The bumps lie on a 40 um array centred on
the die, in a checkerboard of VDD and VSS, and each lands on a pair of 1.6 um
M9 straps that run across the die under it. Every M9 strap is a pin of its
net in the abstract. M8 and M9 carry no signal.

The keep-out of 20 x 20 um at (17.975, 167.120) to (37.975, 187.120) um
(release 2.0; (25.319, 171.440) to (45.319, 191.440) um in release 1.1) is
reserved for the thermal sensor and process monitor. It holds no cell and no
metal of the block on M1 to M9. The bump above it is the sensor's, and the
core's M8 and M9 straps are cut out of it, so the sensor's supply meets no
core metal. The abstract shows the opening free on every layer, which
``scripts/check_abstract.py`` checks.

6 Timing
========

``scripts/handoff_timing.tcl`` reports setup and hold in both modes at SS,
TT and FF for each level, from its hand-off netlist, SPEF and stand-alone
SDC of that mode and corner alone, the top with the tile's Liberty of the
same corner. The sessions time on-chip variation with recovery, removal and
clock-gating checks, as the sign-off does. Each report holds the worst
slack, WNS, TNS and the three worst paths of every path group.
``scripts/handoff_compare.py`` then compares each worst slack with the
sign-off run's for the same level, mode and corner, and ``make handoff``
fails on a difference of more than 1 ps. It reads the runs of
``make signoff`` unless ``HANDOFF_SIGNOFF_TILE`` and ``HANDOFF_SIGNOFF_TOP``
name others, and those runs must be of the layouts handed off.

The worst slacks of the release 2.0 layouts are given in the next table, in
ps. The sign-off figures come from the whole sign-off runs of run r29, and
the hand-off figures from ``make handoff`` on the same build.

=====  =====  ======  ===============  ===============  ==============  ==============
Level  Mode   Corner  Setup, sign-off  Setup, hand-off  Hold, sign-off  Hold, hand-off
=====  =====  ======  ===============  ===============  ==============  ==============
tile   func   SS      1.657            1.657            17.581          17.581
tile   func   TT      73.064           73.064           11.368          11.368
tile   func   FF      103.257          103.257          3.025           3.025
tile   shift  SS      6163.514         6163.514         17.581          17.581
tile   shift  TT      6283.247         6283.247         11.368          11.368
tile   shift  FF      6346.789         6346.789         3.025           3.025
top    func   SS      35.319           35.319           13.563          13.563
top    func   TT      165.864          165.864          8.042           8.042
top    func   FF      226.875          226.875          3.534           3.534
top    shift  SS      6472.319         6472.319         13.563          13.563
top    shift  TT      6642.208         6642.208         8.042           8.042
top    shift  FF      6699.719         6699.719         3.534           3.534
=====  =====  ======  ===============  ===============  ==============  ==============

All 24 worst slacks equal the sign-off's to the thousandth of a ps. No
endpoint fails in any session.

The worst slacks of the release 2.2 layouts, at 892 ps, are given in the
next table, in ps, from the whole sign-off runs and ``make RELEASE=2.2
handoff`` of run r33.

=====  =====  ======  ===============  ===============  ==============  ==============
Level  Mode   Corner  Setup, sign-off  Setup, hand-off  Hold, sign-off  Hold, hand-off
=====  =====  ======  ===============  ===============  ==============  ==============
tile   func   SS      4.543            4.543            14.573          14.573
tile   func   TT      49.660           49.660           9.457           9.457
tile   func   FF      70.436           70.436           4.066           4.066
tile   shift  SS      6201.521         6201.521         14.573          14.573
tile   shift  TT      6315.622         6315.622         9.457           9.457
tile   shift  FF      6365.312         6365.313         4.066           4.066
top    func   SS      27.017           27.017           19.679          19.679
top    func   TT      143.615          143.615          12.171          12.171
top    func   FF      198.356          198.356          4.022           4.022
top    shift  SS      6515.017         6515.017         19.679          19.679
top    shift  TT      6642.506         6642.506         12.171          12.171
top    shift  FF      6690.922         6690.922         4.022           4.022
=====  =====  ======  ===============  ===============  ==============  ==============

The largest difference is 0.001 ps, and no endpoint fails in any session. The sessions run in OpenROAD, the timer of
the sign-off. Two things in the timer matter to anyone who times these files
again:

- The kit's clock gates (``ICGx*``) condition their clock-to-GCLK delay arc
  on ``(ENA) + (!ENA * SE)``. In the ``shift`` mode the SDC holds
  ``scan_en``, and with it every gate's ``SE``, at 1 by case analysis; the
  timer then reads the condition as false, passes no clock edge through the
  gates and leaves every register behind them untimed (in the tile, the
  reply buffer among others). Read with the kit's libraries as they are, the
  tile's worst hold in ``shift`` was 23.430 ps at SS and 13.358 ps at TT
  against the sign-off's 17.581 and 11.368 ps, on scan-input paths, because
  the gated reply registers were not timed. The sessions therefore read a
  run-time copy of each sequential library with that condition taken off
  the gates' delay arcs alone (``free_gate_clock_arcs`` in
  ``scripts/handoff_timing.tcl``, 10 arcs a library). The sign-off times
  those registers too.
- Release 2.0 was first timed in the router's timer, which took the A2-to-Y
  arc of the AO32x1 gate behind ``reply1_data[238]`` 11.4 ps shorter than
  OpenROAD (19.6 against 31.0 ps at SS with the same slew and load) and so
  read the tile's hold at SS and TT 1.23 and 1.40 ps under the sign-off
  (run r28, section 8). A timer that chooses among a cell's conditional arcs
  differently will differ by about as much on these paths.

In release 1.1 the largest difference was 0.44 ps.

``tools/flat_timing.sh`` times the block flat with the committed SDC of the
top, every tile annotated in place, and writes the same reports into the
hand-off folder. Its worst slacks are given in the next table, in ps.

========  ===========  ==========  ==========================================
Mode      Setup at SS  Hold at FF  Worst setup path
========  ===========  ==========  ==========================================
func      12.8         3.1         ``u_tile_4``, input register to a sort layer
shift     6510.1       3.1         ``sm1_req_valid`` to the tile's ready flop
========  ===========  ==========  ==========================================

On the release 2.2 layouts (run r33) flat timing gives setup +14.6 ps at
SS in ``func`` (``u_spine.u_register_port.request_address[3]`` to
``u_spine.u_registers.read_data_core[31]``) and +6547.7 ps in ``shift``,
hold +4.2 ps at FF in both modes (inside ``u_tile_4``'s issue queue) and
+17.0 ps at SS.

Short excerpts of every report are kept in ``runs/excerpts/handoff_timing.txt``
(release 2.1) and ``runs/excerpts/handoff_timing_g112.txt`` (release 2.2).

Each flat session also compares the time that the top delivers at every tile
pin with the tile's own budget of that mode, counted from the mean register
clock arrival of the pin's tile at the session's corner, and writes the table
as ``flat_pins.MODE.CORNER.txt`` beside its report. A pin below its budget
fails the session. On the release 1.0 layouts every session had such pins,
mostly at the SM ports, although every flat slack was positive (run r17). On
the release 1.1 and 2.0 layouts every pin lies within its budget (runs r21
and r28).

7 Power-virus activity
======================

The activity is that of the testbench's workload run (``+test=workload``,
seed 1, 0.943 ns clock), in which every SM port takes a warp every four cycles
with all threads active and both cache ports return a sector every cycle. It
is taken over the sign-off power window, 1300 to 1860 ns of the run. In
release 2.2 the run's clock is 0.892 ns and the window 1229 to 1759 ns, inside
the run's back-to-back traffic (1,196.6 to 1,763.9 ns at that clock), and the
SAIF covers 495,558 nets over 529.848 ns.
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
and for the top against its own.

``make handoff`` reads each level's pin file into OpenROAD with the level's
hand-off netlist, TT SPEF and functional SDC at TT, the sign-off's power
corner, with propagated clocks (``scripts/handoff_power.tcl``). The top
takes the tile's abstract and TT view, which hold no power, so it counts its
own cells. ``scripts/handoff_power.py`` compares each level's power with the
total of the power table of its sign-off run, and fails on a difference of
more than 5 %, or when less than 95 % of the pins of the level's cells take
their activity from the SAIF, the share that the sign-off's own annotation
check asks. The two activities come from separate simulations of one
window. On release 1.0 the tile's pin file gave 16.6 mW against 16.37 mW of
run r12 (1.4 %, compared by hand), and a SAIF with a tenth of its toggles lost
gives the release 1.1 tile 6.2 % less than its sign-off (``make probes``), so
the limit of 5 % leaves more than three times the difference seen and still
fails such a file. ``make handoff-power`` runs the comparison alone on the
hand-off folder as it stands.

The figures of release 2.0 are given in the next table, in mW. They come from
``make handoff`` on the build of run r29, and the sign-off figures from the
whole sign-off runs of r29 (equal to r28's). The top's figure is that of its
own cells.

====================  =========  =========  ==========  ==================
Level                 Sign-off   Hand-off   Difference  Pins from the SAIF
====================  =========  =========  ==========  ==================
tile (``u_tile_0``)   14.777     14.745     -0.22 %     273,981 of 273,981
top, own cells        20.863     20.870     +0.03 %     93,335 of 93,335
====================  =========  =========  ==========  ==================

The same figures of release 2.2 (``make RELEASE=2.2 handoff`` and the whole
runs of run r33) are given in the next table, in mW.

====================  =========  =========  ==========  ==================
Level                 Sign-off   Hand-off   Difference  Pins from the SAIF
====================  =========  =========  ==========  ==================
tile (``u_tile_0``)   16.409     16.362     -0.29 %     275,956 of 275,956
top, own cells        21.817     21.831     +0.07 %     94,883 of 94,883
====================  =========  =========  ==========  ==================

The sign-off figures at this load are given in the next table. The drop of the
two levels adds, and its limit is shared as the Specification, section 12,
derives.

============================  ===========  ========  ========  ========
Level                         Run          Power     IR VDD    IR VSS
============================  ===========  ========  ========  ========
tile, power-virus load        r28          14.8 mW   0.29 %    0.26 %
top, power-virus load         r28          139.1 mW  0.82 %    0.77 %
flat, 1.25 times, composed    own check    ``-``     1.29 %    1.29 %
flat, 1.25 times, one grid    own check    ``-``     1.26 %    1.04 %
tile, release 2.2             r33          16.4 mW   0.37 %    0.29 %
top, release 2.2              r33          153.1 mW  0.82 %    0.86 %
flat, 1.25 times, composed,   own check    ``-``     1.49 %    1.44 %
release 2.2
flat, 1.25 times, one grid,   own check    ``-``     1.14 %    1.09 %
release 2.2
============================  ===========  ========  ========  ========

The flat limit is 3 % per rail. The maps of each rail, for the tile and flat
across the block, before and after the IR fixes, are kept in ``doc/images/``
as ``ir_tile_after_VDD.png``, ``ir_flat_after_VSS.png`` and so on, and the
flat grid's maps of release 2.0 as ``ir_flat_grid_VDD.png`` and
``ir_flat_grid_VSS.png``; release 2.2's carry ``_g112`` in their names
(``ir_tile_after_g112_VDD.png``, ``ir_flat_grid_g112_VDD.png`` and so on).
Each has a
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
``clk``      943 ps      10 ns        spine registers and every tile's        441 ps at the top (r28),
                                      ``clk`` pin                             228 ps inside a tile (r28)
``reg_clk``  5 ns        10 ns        register port side of the spine         ``-``
===========  ==========  ===========  ======================================  ============================

Port budgets count from the mean clock arrival at the port registers: 380 ps
on the SM ports, 470 ps on the cache ports and 2.5 ns on the register port,
in and out, and every port holds from that mean with a minimum delay of 0 ps.
The tile's clock pin sits on its spine edge, and the top's tree balances the
tiles' insertion delay from their Liberty views. A tile clock pin then takes a
delay cell where it brings the tile's registers closer to the spine's mean at
SS and FF, since the tiles' trees scale less than the spine's between the
corners.

The resets are given in the next table. Each is asynchronous at the pin and
synchronized inside the block by two flip-flops, and every register is reset
synchronously. Their effect and minimum lengths are given in the
Specification, section 9.

==============  ======  ===========  ======================================
Reset           Active  Clock        Minimum length at the pin
==============  ======  ===========  ======================================
``rst_n``       low     ``clk``      8 ``clk`` cycles
``reg_rst_n``   low     ``reg_clk``  5 ``reg_clk`` cycles (25 ns)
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
