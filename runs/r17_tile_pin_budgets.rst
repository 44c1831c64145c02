=====================================================
r17 Tile pin budgets and scan-link offsets at release
=====================================================

1 Method
========

Both measurements ran on the release 1.0 layouts of r16b (commit cea019a), at
four threads. The flat timing (``tools/flat_timing.sh``) now writes, for every
input and output pin of ``u_tile_0`` to ``u_tile_7``, the time that the top
delivers there against the tile's budget from ``constraints/wmc_tile.MODE.sdc``
(``scripts/tile_pin_budgets.tcl``). Times count from the mean register clock
arrival of the pin's own tile, flat at the session's corner, as the sign-off
helper counts it. At an input the delivered time is the latest arrival at SS
and the earliest at FF. At an output it is the time that the top takes after
the pin, read from the required time there. The margin is negative wherever
the top does not deliver the tile's budget, and any negative margin fails the
session.

``make scan-links`` timed hold at FF in the shift mode at the SI pin of every
scan flop, flat across all eight tiles and for the tile alone on its final
database. The tile alone was timed with its extracted SPEF, on a global route
of that database with the settings of the tile's route stage
(``estimate_parasitics -global_routing``) and on the placement estimate. The
estimates therefore time the routed netlist, hold buffers included. The
estimate on the routes stored in that database gave the same slack at every SI
pin as the fresh global route. Each session takes under 20 s.

2 Tile pins against their budgets
=================================

Each tile's mean register clock arrival lies between 424.1 and 438.6 ps at SS
and between 272.6 and 284.2 ps at FF. The mean over all registers of the top
is 434.7 ps at SS and 280.4 ps at FF. The pin classes at SS are given in the
next table, in ps. Delivered is the latest of the class.

=========  ===================  ===========  ======  =========  ============  =======================
Mode       Class                Pins timed   Budget  Delivered  Worst margin  Below budget
=========  ===================  ===========  ======  =========  ============  =======================
func       SM inputs            2,560        400     467.3      -67.3         2,560
func       spine-edge inputs    4,304        600     528.5      71.5          0
func       scan inputs          32           600     651.2      -51.2         7
func       SM outputs           2,176        400     540.3      -140.3        2,105
func       spine-edge outputs   816          665     674.2      -9.2          4 (``scan_out[3]``)
shift      SM inputs            2,560        2000    3087.3     -1087.3       2,560
shift      spine-edge inputs    4,304        2000    632.0      1368.0        0
shift      scan inputs          32           2000    3271.2     -1271.2       32
shift      SM outputs           2,176        2000    3160.3     -1160.3       2,176
shift      spine-edge outputs   816          2000    3294.2     -1294.2       32 (``scan_out``)
=========  ===================  ===========  ======  =========  ============  =======================

The next table gives the classes at FF. Delivered is the earliest of the
class.

=========  ===================  ===========  ======  =========  ============  ============
Mode       Class                Pins timed   Budget  Delivered  Worst margin  Below budget
=========  ===================  ===========  ======  =========  ============  ============
func       SM inputs            2,560        -10     -12.5      -2.5          277
func       spine-edge inputs    4,304        0       23.1       23.1          0
func       scan inputs          32           0       15.7       15.7          0
func       SM outputs           2,176        0       -1.6       -1.6          128
func       spine-edge outputs   816          0       8.8        8.8           0
shift      SM inputs            2,560        0       -12.5      -12.5         2,099
shift      spine-edge inputs    4,296        0       23.1       23.1          0
shift      scan inputs          32           0       15.7       15.7          0
shift      SM outputs           2,176        0       -1.6       -1.6          128
shift      spine-edge outputs   816          0       8.8        8.8           0
=========  ===================  ===========  ======  =========  ============  ============

Pins that no checked path passes are not timed. These are 16 address bits of
each tile's SM port, ``scan_en`` in the functional mode and ``rst_n`` at FF in
the shift mode, where the reset has no hold check.

All four flat sessions now fail, although every flat slack is positive
(setup 22.4 ps in func at SS, hold 8.1 ps at FF). Three causes stand out.

- The SM ports miss the tile's 400 ps at SS in both directions. The top
  places its SM budget on the clock of its reference register, and at SS the
  5 % derate makes that clock late for a launch (465.4 ps, 30.7 ps after the
  top's mean) and early for a capture (404.0 ps). The port and its buffer add
  26 to 46 ps before a tile input, and an SM output crosses up to 137 ps of
  the top after the tile pin (the port buffer and three hold buffers on
  ``sm6_req_ready``). Section 10.6 of the Specification allows 20 ps for the
  top's part. The flat slack holds only because the tile's own paths beat
  the budget.
- In the shift mode the top gives its SM, scan and cache ports 3,000 ps,
  while the tile's shift SDC gives every port 2,000 ps.
- At FF the earliest reply reaches a tile pin 23.1 ps after that tile's mean
  arrival (``u_tile_7/reply0_data[48]``), and an SM input 12.5 ps before it.
  The hold slack through these pins, at least 89.7 and 40.4 ps in run r14, is
  not a time that the top delivers, and a tile hold budget taken from it would
  fail here.

3 Scan links, flat against alone
================================

All 96,320 SI endpoints (12,040 a tile) were timed both flat and alone, and
none lacked a check in either. The distribution of the flat hold slack minus
the tile alone's is given in the next table, in ps.

=============================  =========  ======  ======  ======  ======  ======  ======
Endpoints                      Min        0.1 %   1 %     5 %     Mean    99.9 %  Max
=============================  =========  ======  ======  ======  ======  ======  ======
all 96,320                     -0.024     -0.023  -0.014  -0.004  0.025   0.012   111.0
=============================  =========  ======  ======  ======  ======  ======  ======

Every endpoint but 32 lies within 0.03 ps. The 32 are the first flop of each
of the four chains in every tile, fed from ``scan_in`` through hold buffers.
Flat they read 23.5 to 111.0 ps better than alone, because the tile's shift SDC
gives the scan inputs a hold budget of 0 ps and the top delivers more. No SI
endpoint reads worse flat than alone by more than 0.024 ps.

4 Scan links, estimates against extraction
==========================================

The next table gives the hold slack of the same endpoints in the tile alone on
each estimate minus the slack with the extracted SPEF, in ps. A positive
offset is an estimate that reads more slack than extraction, which a hold
repair on that estimate would not see.

=================  =======  ======  ======  ======  ======  ======  ======  ======  ======
Estimate           Min      0.1 %   1 %     5 %     Mean    95 %    99 %    99.9 %  Max
=================  =======  ======  ======  ======  ======  ======  ======  ======  ======
global route       -12.85   -9.10   -5.73   -3.85   -0.48   2.61    4.39    7.63    12.05
placement          -12.63   -7.89   -6.10   -4.47   -1.03   2.21    3.80    5.78    8.11
=================  =======  ======  ======  ======  ======  ======  ======  ======  ======

The mean offset is small and negative, but one endpoint in a hundred reads
4.4 ps better on the global route than extracted, one in a thousand 7.6 ps,
and the worst 12.0 ps (``u_sort.side_q[2][1]``). The worst hold slack at an
SI pin is 10.8 ps both flat and alone.

5 Not run
=========

No layout was rebuilt and no budget or margin was changed. The flat sessions
take the time at a tile pin from the pin that drives it, so the top's few
microns of wire to an input pin fall on the tile's side. The scan-link
estimates were taken on the routed database, not on the clock-tree database
that the route stage repairs, and the shift-mode scan-link figures at SS were
not taken.
