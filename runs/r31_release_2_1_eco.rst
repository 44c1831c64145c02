===================================================
r31 Release 2.1, the register map change by ECO
===================================================

1 Change and method
===================

Release 2.1 adds REVISION (0x03, reads 0x0201) and clears a counter on a
write (Interface, section 9.2), as an ECO on release 2.0's routed top
(Specification, section 15). Release 2.0's sources stay in the tree; the RTL,
bench, unit bench and model changes are patches in ``eco/`` that make applies
to a copy. The netlist patch inserts 524 cells into release 2.0's final
netlist and keeps the old cones. Release 2.0's netlist with the patch was
proved equal to the patched RTL by equivalence, and release 2.0's netlist
alone was proved not equal (10,480 registers without a partner).

2 Trials on the way
===================

The ECO stage takes 10 s of layout, so each fix below was tried on the whole
top and judged by the router's timing and by the sign-off's logic and timing
checks (``--only logic,timing``, 22 min) on the dev build, whose start equals
this run's.

- The first patch hung the decode's legs on the held address flops' own
  outputs. ``request_address[1]`` then drove 7 more loads (4.9 to 10.7 fF) and
  the read path from it to ``read_data_core[31]`` lost 47 ps at SS in the
  router's timer. One inverter on each address flop, placed beside it, with a
  second for the complement, brought the loss to 17 ps (sign-off: 64.9 to
  48.0 ps), above the top's worst path (35.3 ps).
- One clear gate driving the 33 clear gates of its counter left 462 pins at
  557 ps of slew at SS against 320 ps (the sign-off's electrical check
  failed). Each counter's two halves now take a BUFx4 of their own.
- New wires beside the clock root (the ``clk`` port net and the root buffer)
  made every tile's clock 1.6 to 1.9 ps late and cost 0.9 ps of setup at the
  SS input ports (``sm1_req_beat[1]``, 35.3 to 34.4 ps). The clock nets are now
  held one routing pitch wider on each side while the patch routes, and the
  tile clocks came within 0.1 ps of release 2.0's, with the router still at
  no violation.

Holding the untouched nets as special wiring was tried against routing
without it on a trial patch of 518 cells: without the hold the router moved
480 untouched nets. With it, the start and final DEF compare equal on every
untouched net (``eco/frozen_wiring.py``, a step of ``make eco``; its probe moves
one wire end by 36 nm and sees it fail).

3 Run
=====

``make signoff THREADS=8`` ran from a fresh clone of commit ``52dfdc1``, with
``build/`` a link to an empty folder under ``/var/cache``, beside the tile's
release run, DRC draws and a CI run. It rebuilt release 2.0 at eight threads
with the same final DEFs as runs r28 and r29 (tile ``022284a6``, top
``36561ab2``), so the ECO's start check passed, applied the ECO and signed
release 2.1. The 2.0 layout of both levels took 3 min 8 s; the ECO script
took 26 s (10 s of layout, the rest reading, extraction and timing), and
gave the same final DEF (``d31679cf``) as the dev build at four threads.

It took 2 h 18 min 31 s of wall time beside the other runs, its largest
process peaked at 10.1 GB of resident memory (``/usr/bin/time -v``), and it
exited 0. Its verdicts are listed in the next table.

==================================  ==============================================
Step                                Verdict
==================================  ==============================================
``wmc_tile`` whole run, --record    SIGNOFF PASS, 27 checks passed
``wmc_top_eco`` whole run,          SIGNOFF PASS, 31 checks passed (frozen 6 of
--record                            6, goals 11 of 11, levels 1 of 1 on the
                                    tile's whole run)
flat timing, five sessions          PASS, setup +12.8 ps at SS, hold +3.1 ps at
                                    FF (both modes), hold +13.9 ps at SS; every
                                    tile pin within its budget
scan shift                          PASS, 4 chains of the tile (12,040 flops),
                                    35 of the top (101,505 flops)
target check                        PASS: utilization 51.6 % (52 +-2 %), SLVT
                                    share 3.7 % (limit 32 %), channels 9.76 to
                                    9.90 um
abstract's sensor opening           PASS, keep-out free on M1 to M9
four-state runs, patched RTL        PASS, 5 of 5
flat IR composed, 1.25 times        PASS, VDD 1.29 %, VSS 1.29 %
flat IR as one grid, 1.25 times     PASS, VDD 1.261 %, VSS 1.036 %, 1.3 min,
                                    1.12 GB
hand-off constraints                PASS, 24 of 24 worst slacks equal to the
                                    sign-off's (largest difference 0.000 ps)
probes                              PASS, 19 of 19 (the ECO's start check and
                                    its frozen wiring check added)
==================================  ==============================================

The ECO's frozen check against release 2.0's start (``build/wmc_top/7_final.def``)
gave the next figures, and ``eco/frozen_wiring.py`` the same counts with the
fill and the wiring of the untouched nets.

=========================  ======  ==================================================
Figure                     Value   Note
=========================  ======  ==================================================
cells added                524     the patch's; 907 fill cells were added in gaps
cells removed              0       477 fill and decap cells gave way to new cells
cells resized              0
cells moved                0
nets rerouted              998     524 new nets and 474 of release 2.0's
untouched nets             34,272  all with release 2.0's wiring
router violations          0       the router's DRC on the whole layout after the ECO
=========================  ======  ==================================================

4 Release runs
==============

``signoff run --release`` ran on this build into folders of their own.

=============================  ======================================================
Run                            Result
=============================  ======================================================
``wmc_tile`` release           SIGNOFF PASS, 28 checks passed, record 21 of 21, -j 4,
                               48 min 36 s, 6.4 GB
``wmc_top_eco`` release        SIGNOFF PASS, 32 checks passed, record 23 of 23,
                               frozen and goals passed, -j 6, 1 h 2 min, 10.2 GB
``make handoff THREADS=4``     exit 0 in 22 min 55 s, 2.8 GB: the hand-off constraints
                               give the sign-off's 24 worst slacks (0.000 ps), flat
                               timing passes, and each level's SAIF power lies within
                               5 % of the sign-off (tile -0.22 %, top's own cells
                               +0.03 %)
=============================  ======================================================

The record check held both runs' figures to those that this run's whole runs
wrote to ``runs/signoff.csv``.

5 Release 2.0 against release 2.1
=================================

The whole runs of release 2.0 (run r29, its build equal to this run's start)
and of this run are compared in the next table (``scripts/release_compare.py``;
hold buffers by ``make hold-classes`` on a build with the same final DEFs).

=========================  ====================  ====================  ====================  ====================
Figure                     wmc_tile 2.0          wmc_tile 2.1          wmc_top 2.0           wmc_top 2.1         
=========================  ====================  ====================  ====================  ====================
die (um)                   125.604 x 146.610     125.604 x 146.610     535.950 x 354.240     535.950 x 354.240
die area (um2)             18,415                18,415                189,855               189,855
core area (um2)            17,831                17,831                186,104               186,104
utilization (%)            51.6                  51.6                  81.3                  81.3
cell area (um2)            9,157.1               9,157.1               3,944.4               3,990.5
hold buffers               855                   855                   1,556                 1,556
placed instances           55,955                55,955                28,432                28,956
power at the window (mW)   14.78                 14.78                 139.08                139.09
leakage (mW)               0.041                 0.041                 0.094                 0.095
static IR, worst rail (%)  0.29                  0.29                  0.82                  0.82
wire length (um)           461,953               461,953               671,931               675,988
setup func SS/TT/FF (ps)   1.7/73.1/103.3        1.7/73.1/103.3        35.3/165.9/226.9      35.3/165.9/226.6
hold func SS/TT/FF (ps)    17.6/11.4/3.0         17.6/11.4/3.0         13.6/8.0/3.5          13.6/8.0/3.5
setup shift SS/TT/FF (ps)  6163.5/6283.2/6346.8  6163.5/6283.2/6346.8  6472.3/6642.2/6699.7  6472.3/6642.2/6699.0
hold shift SS/TT/FF (ps)   17.6/11.4/3.0         17.6/11.4/3.0         13.6/8.0/3.5          13.6/8.0/3.5
cells added                -                     -                     -                     524
cells removed              -                     -                     -                     0
cells resized              -                     -                     -                     0
cells moved                -                     -                     -                     0
nets rerouted              -                     -                     -                     998
=========================  ====================  ====================  ====================  ====================

Setup and hold at SS and TT are unchanged at both levels. At FF the top's
setup is 0.3 ps lower (a cache reply input, 226.9 to 226.6 ps), since the
spine's mean register clock, against which the cache ports are timed, comes
0.1 ps later with the patch's wires beside the clock tree. The patch's own
paths keep more slack than the worst one: the read path from
``request_address[1]`` 48.0 ps (64.9 on 2.0, the cost of the address taps)
and the counters 58.0 ps at SS (91.0, the clear gate). Power rises by 0.01 mW
and leakage by 0.001 mW (524 cells, 46 um2, the clear gates LVT). Wire length
rises by 4,057 um, the patch's nets.

Flat timing, the tile clock window and the tile pins' margins were measured
again on release 2.1. Flat timing passed with the same worst slacks as
release 2.0 (setup +12.8 ps at SS, hold +3.1 ps at FF and +13.9 ps at SS). The tile clock window (``make clock-window``, on the
dev build) is that of release 2.0 to 0.1 ps: SS +2.9 to +13.2 ps, FF -9.3 to
+1.1 ps, the spine's mean 0.1 ps later. The tile pins' margins
(``scripts/budget_spread.py``) are release 2.0's in every class but the SM
outputs, whose least hold margin rose from 9.6 to 12.5 ps
(``u_tile_1/sm_rsp_data[169]``, earliest 2.5 ps against -0.4 ps on 2.0); the
cause of that 2.9 ps was not traced. The replies keep 4.0 ps of their 10 ps
hold margin, which stays in ``signoff/pending``.

The ECO took 26 s against 3 min 8 s for release 2.0's layout of both levels
from synthesis at the same eight threads, and about 5 s of make's own checks
around it (start check, patch written again, frozen comparison).

6 DRC windows
=============

The tile's GDS is release 2.0's, so draws on it count for release 2.1. Seeds
31 to 39 were drawn again on run r29's build, since their run folders of run
r27 were gone (each gave the count of new windows that r27 recorded), and seeds 47
to 67 were drawn beside this run (four threads, 456 to 579 s each). Over the
whole run and 37 draws the tile reaches 182 of its 195 windows (from 170),
with 1, 3, 1, 0, 0, 1, 1, 0, 0, 0, 0, 2, 0, 2, 0, 0, 0, 0, 0, 1 and 0 new
windows a draw from seed 47 on, and no judged marker. The 13 unchecked
windows are the south-west corner and edge (columns 0 to 4 of line 0), the
north-west corner (columns 0 and 1 of line 13, column 0 of line 14), the
north-east corner and north edge (column 12 of lines 13 and 14, column 10 of
line 14), and two on the east edge (column 12, lines 4 and 5)
(``scripts/drc_windows.py --map``). The draws have nearly stopped finding new
windows, and the edge and corner windows come up rarely, so every window was
not reached. On release 2.1's top GDS the whole run and one draw (seed 34,
four threads, 3,675 s) reach 596 of the top's 1,944 windows, with no judged
marker. The map of the top's unchecked windows was not made: the map step
of ``drc_windows.py`` stops on a top window that lies between the cells of
its 10 um grid.

7 Not run, open
===============

- The tile pins' reply inputs keep 4.0 ps of their 10 ps hold margin, as on
  release 2.0; the item stays in ``signoff/pending`` with 2.1's figures. The
  ECO adds only the register change's cells, and no trial of run r30 was
  taken.
- 13 of the tile's 195 windows and 1,348 of the top's 1,944 on release 2.1
  were not checked by a DRC draw, and the top's unchecked windows were not
  mapped.
- The SM outputs' 2.9 ps of extra hold margin on release 2.1 was not traced.
- ``make RELEASE=2.0 signoff`` was not run whole; this run rebuilt release
  2.0's layouts on the way to the ECO.
- The sign-off's mutant draw holds one mutant in the new logic; the clear
  decode and the REVISION leg rest on faults planted by hand in the bench's
  and the unit bench's runs, and no second draw (``--seed``) was made. The
  bench's twelve runs took 41.9 s on the patched RTL, against 40.1 s on
  release 2.0's, over the sign-off's advice of 40 s.
- CI (``.ci/run`` from a clean clone with an empty HOME) passed 15 of 15 in
  38 min beside this run, and in 22 min 51 s on commit ``9a19a5f`` with the
  machine otherwise quiet, over its aim of 20 min: the ECO's function checks
  add about 7 min.
