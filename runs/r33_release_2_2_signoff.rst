====================================================
r33 Release 2.2, the clean sign-off run of the grade
====================================================

1 Run
=====

``make RELEASE=2.2 signoff THREADS=8`` ran from a fresh clone of commit
``ac7afc8`` (build 12's settings of run r32 and the register reset minimum of
5 ``reg_clk`` cycles in the bench package), with ``build/`` a link to an empty
folder under ``/var/cache``, on a machine that had none of the earlier
builds. Its first 20 minutes ran beside the bench's twelve runs (four
threads), the rest beside DRC draws on the grade's tile (four threads), a
partial run of its top (slack, electrical and frozen, two threads), the
tile's and, for its last half hour, the top's release runs.

It rebuilt release 2.0 at eight threads with the sums of its release build
(tile ``022284a6``, top ``36561ab2``), applied the ECO of release 2.1
(``d31679cf``), and built both levels of the grade from synthesis. The
grade's tile came out as build 12's dev tile of run r32 (``4e35abbb``); its
top came out as ``8fc6b082``, where build 12's dev top, made at eight threads
on the earlier machine, was ``46876914``. A second build on this machine
(``make release-starts`` and ``make RELEASE=2.2 layout`` of ``2b18ddd`` at
eight threads, 8 min 2 s) gave ``4e35abbb`` and ``8fc6b082`` again, and the
three sums of releases 2.0 and 2.1; the cause of the earlier machine's other
top was not traced.

It took 1 h 59 min 28 s of wall time, its largest process peaked at
10,456,720 kB of resident memory (``/usr/bin/time -v``), and it exited 0 with
12 of 12 steps passed. Its verdicts are listed in the next table.

==================================  ==============================================
Step                                Verdict
==================================  ==============================================
``wmc_tile_g112`` whole run,        SIGNOFF PASS, 28 checks passed
--record
``wmc_top_g112`` whole run,         SIGNOFF PASS, 31 checks passed (frozen 4 of 4
--record                            against release 2.1's ports, pins, pin order
                                    and outline)
flat timing, five sessions          PASS, setup +14.6 ps at SS, hold +4.2 ps at
                                    FF (both modes), hold +17.0 ps at SS; every
                                    tile pin within its budget
scan shift                          PASS, 4 chains of the tile (12,040 flops),
                                    35 of the top (101,505 flops)
target check                        PASS: utilization 52.1 % (52 +-2 %), SLVT
                                    share 11.6 % of the block (limit 32 %; tile
                                    11.4 %, top 15.9 %), channels 9.76 to
                                    9.90 um
abstract's sensor opening           PASS, keep-out free on M1 to M9
four-state runs, patched RTL        PASS, 5 of 5, at the design file's period
flat IR composed, 1.25 times        PASS, VDD 1.49 %, VSS 1.44 %
flat IR as one grid, 1.25 times     PASS, VDD 1.142 %, VSS 1.085 %, 1.1 min,
                                    1.06 GB
hand-off constraints                PASS, 24 of 24 worst slacks within 1 ps of
                                    the sign-off's
probes                              PASS, 20 of 20
==================================  ==============================================

The activity window of the power runs (1,229 to 1,759 ns) lay inside the
measured back-to-back traffic at 892 ps, 1,196.6 to 1,763.9 ns.

2 Release runs
==============

``signoff run --release`` ran on this build into folders of their own, and
``make RELEASE=2.2 handoff`` after it.

=============================  ======================================================
Run                            Result
=============================  ======================================================
``wmc_tile_g112`` release      SIGNOFF PASS, 29 checks passed (the record check
                               included), -j 4, 43 min 56 s, 7,057,988 kB
``wmc_top_g112`` release       SIGNOFF PASS, 32 checks passed, record 23 of 23,
                               frozen and goals passed, -j 4, 1 h 21 min 24 s,
                               9,603,140 kB
``make RELEASE=2.2 handoff``   exit 0 in 21 min 52 s, 2,791,768 kB, beside the top's
                               release run: the hand-off constraints give the
                               sign-off's 24 worst slacks (largest difference
                               0.001 ps), flat timing passes, and each level's SAIF
                               power lies within 5 % of the sign-off (tile -0.29 %,
                               top's own cells +0.07 %, block -0.24 %)
=============================  ======================================================

The record check held both runs' figures to those that this run's whole runs
wrote to ``runs/signoff.csv``. Release 2.2 is therefore commit ``ac7afc8``.

3 Release 2.1 against release 2.2
=================================

The release 2.1 columns are run r31's whole runs (section 5 of its record),
whose build is not at hand on this machine, and the release 2.2 columns this
run's (``scripts/release_compare.py --after``; hold buffers by ``make
RELEASE=2.2 hold-classes`` on the repeat build, whose final DEFs equal this
run's). The tile of release 2.1 is release 2.0's.

=========================  ====================  ====================  ====================  ====================
Figure                     wmc_tile 2.1          wmc_tile 2.2          wmc_top 2.1           wmc_top 2.2
=========================  ====================  ====================  ====================  ====================
period at SS (ps)          943                   892                   943                   892
die (um)                   125.604 x 146.610     125.604 x 146.610     535.950 x 354.240     535.950 x 354.240
core area (um2)            17,831                17,831                186,104               186,104
utilization (%)            51.6                  52.1                  81.3                  81.3
cell area (um2)            9,157.1               9,247.9               3,990.5               3,982.3
hold buffers               855                   1,334                 1,556                 2,330
placed instances           55,955                56,582                28,956                29,140
SLVT share (%)             3.7 (block)           11.4                  3.7 (block)           15.9
power at the window (mW)   14.78                 16.41                 139.09                153.09
leakage (mW)               0.041                 0.097                 0.095                 0.091
static IR, worst rail (%)  0.29                  0.37                  0.82                  0.86
wire length (um)           461,953               466,993               675,988               662,758
setup func SS/TT/FF (ps)   1.7/73.1/103.3        4.5/49.7/70.4         35.3/165.9/226.6      27.0/143.6/198.4
hold func SS/TT/FF (ps)    17.6/11.4/3.0         14.6/9.5/4.1          13.6/8.0/3.5          19.7/12.2/4.0
setup shift SS/TT/FF (ps)  6163.5/6283.2/6346.8  6201.5/6315.6/6365.3  6472.3/6642.2/6699.0  6515.0/6642.5/6690.9
hold shift SS/TT/FF (ps)   17.6/11.4/3.0         14.6/9.5/4.1          13.6/8.0/3.5          19.7/12.2/4.0
=========================  ====================  ====================  ====================  ====================

The top's power includes its eight tiles, each with its own run's power.
Where release 2.2 is worse, the causes are these:

- Power: the tile's 16.41 mW is 11.0 % above release 2.1's. The clock
  alone accounts for 5.7 % (943 / 892), since the window holds the same
  traffic in 5.4 % less time. The rest comes with the larger hold repair
  (1,334 against 855 buffers), 0.9 % more cell area and the faster flavours;
  it was not split further. The top's 153.09 mW is 10.1 % above, 13.0 mW of
  it the tiles' (8 x 1.63 mW).
- Leakage: the tile's 0.097 mW is 2.4 times release 2.1's, with 11.4 % of its
  cells SLVT where release 2.1's block had 3.7 %. The top's own leakage is
  0.004 mW lower with 15.9 % SLVT; the cause was not traced.
- Hold buffers: the block holds 13,002 (8 x 1,334 + 2,330) against 8,396,
  under the 30,000 of the target. In the tile the port inputs take 693
  (350 loads, 346 under the margin at FF), and the scan links 492 against
  70 in release 2.1, since the scan inputs' setup budget of 680 ps and the
  faster clock tree leave less room between a QN and the next SI. The top's
  cache inputs take 1,419, since they are repaired for 24 ps of hold beyond
  their budget (Specification, section 16.3).
- Setup at TT and FF is lower at both levels, since synthesis at 892 ps
  spends the slack that release 2.1 kept; setup at SS, the sign-off corner,
  is higher at the tile (+4.5 against +1.7 ps) and lower at the top (+27.0
  against +35.3 ps).
- Static IR rises with the power: tile 0.37 % (0.8 % allowed), top 0.86 %
  (1.6 %), flat composed VDD 1.49 % against 1.29 % (3 %).

4 Tile pins and clocks
======================

Flat timing gives the least margins of the tile pins' budgets in the next
table (ps), setup at SS and hold at FF in the ``func`` mode. Every class
keeps the 35 ps of setup and 10 ps of hold margin that Specification 10.6
asks of the budgets.

==================  ===================================  ===================================
Class               Setup margin, pin                    Hold margin, pin
==================  ===================================  ===================================
SM inputs           38.5, ``u_tile_6/sm_req_tag[0]``     19.2, ``u_tile_7/sm_req_addr[215]``
spine-edge inputs   55.2, ``u_tile_4/reply0_data[194]``  13.5, ``u_tile_7/reply0_data[245]``
scan inputs         54.3, ``u_tile_3/scan_in[0]``        17.3, ``u_tile_0/scan_in[1]``
SM outputs          60.3, ``u_tile_7/sm_rsp_tag[0]``     28.5, ``u_tile_6/sm_rsp_data[178]``
spine-edge outputs  55.8, ``u_tile_3/scan_out[2]``       29.9, ``u_tile_5/issue0_tag[4]``
==================  ===================================  ===================================

The replies keep 13.5 ps of hold margin (12.4 to 24.8 ps over builds 9 to
12 of run r32), where releases 2.0 and 2.1 keep 4.0 ps.

The tile clock window (``make RELEASE=2.2 clock-window`` on the repeat
build) is, against the spine's mean register clock, -1.5 to +7.0 ps at SS
(spine 451.7 ps) and -14.3 to -9.5 ps at FF (spine 306.5 ps), flat on
extraction; each tile took one delay cell at its clock pin. No tile's mean
comes after the spine's at FF, as the setting ``tile_max_fast_offset`` asks.

5 IR maps
=========

``make RELEASE=2.2 ir-before`` (on the repeat build, whose final DEFs equal
this run's) laid each level again from its placement with release 2.0's
first grids (the tile's M5 and M6 straps at 10.8 um) and ran the sign-off's
power and IR checks on them. ``make RELEASE=2.2 pictures`` then drew the maps
before and after the fixes, and the flat grid's maps come from this run's
flat grid step (``scripts/flat_grid_ir.py``). All are in ``doc/images/``
with ``_g112`` in their names. Figures at the sign-off load (flat at 1.25
times), in percent of 0.7 V:

========================  ============  ============  ============
Level                     Before, VDD   Before, VSS   After, VDD/VSS
========================  ============  ============  ============
tile (limit 0.8 %)        1.74          0.71          0.37 / 0.29
top (limit 1.6 %)         1.02          1.05          0.82 / 0.86
flat composed (3 %)       3.44          2.20          1.49 / 1.44
flat as one grid (3 %)    not run       not run       1.14 / 1.09
========================  ============  ============  ============

Before the fixes the tile's worst VDD point lies in the south band's port
buffers at (91.8, 1.4) um, as in run r32's build 6 (1.84 %), and the
composed flat VDD fails its limit there. The tile's power before the fixes
is 16.04 mW against 16.41 mW after, the same traffic on another routing.

6 DRC windows
=============

The sign-off's DRC runs on a sample of windows of each die: 39 of the tile's
195 and 389 of the top's 1,944 in each run. Further draws ran with
``signoff run --only drc --seed N``, each into a folder of its own, on this
run's GDS: 18 on the tile (seeds 71 to 80 and 82 to 91, four threads, 390 to
515 s each) and two on the top (seed 81 at four threads, 3,181 s; seed 86 at
eight, 1,665 s). ``scripts/drc_windows.py`` counts the distinct windows over
the whole run, the release run and the draws. No run has a judged marker.

=====  ==========================  ============  ==========================
Level  Runs                        Windows       New windows a draw
=====  ==========================  ============  ==========================
tile   whole, release, 18 draws    177 of 195    30, 25, 16, 10, 10, 7, 10,
                                                 8, 3, 4, 4, 1, 3, 4, 0, 1,
                                                 2, 0, 0 (seed 86 was the
                                                 top's)
top    whole, release, 2 draws     741 of 1,944  209, 143
=====  ==========================  ============  ==========================

The tile's 18 unchecked windows are columns 0, 1 and 3 of line 0 (the
south-west corner), columns 0, 1, 2, 10 and 12 of line 13 and 0 and 11 of
line 14 (the north edge), columns 7, 8, 9, 11 and 12 of line 5, column 12 of
lines 4 and 11 (the east edge) and column 6 of line 9 (``drc_windows.py
--map``). The top's map reaches 36 to 50 of the 54 windows of each line
of the spine (lines 15 to 20) and 50 and 45 of the south and north strip
lines (0 and 35); the tiles' interiors are reached sparsely at the top, and
their content is the tile's GDS, checked as above.

The map step first stopped on one window of seed 86 beside the keep-out,
which fitted two lines of the grid (5 and 0 shapes outside of 1,527, 15
allowed); it now takes the line that leaves fewer outside and still fails
where two leave as many.

7 Not run, open
===============

- DRC is judged on sampled windows only (section 6); the windows that no
  draw reached are not checked.
- Release 2.1's whole runs were not repeated on this machine; its columns in
  section 3 are run r31's. ``make RELEASE=2.2 ir-before-timing``, the flat
  grid before the fixes, ``make scan-links``, ``port-hold-gap`` and
  ``routed-hold`` were not run on the release layouts.
- The tile pins' margins were taken on this build alone (section 4); the
  spread over other top builds is that of run r32 (builds 6, 9 and 11 in
  Specification 16.2, 9 to 12 for the replies), whose build folders are no
  longer at hand.
- The grade's top layout on the earlier machine differed from this one's at
  the same commit settings and thread count (section 1); the cause was not
  traced.
- The tile's hold ECO stage found no endpoint on the release tile, so it has
  still mended none in a build (it was exercised on a forced margin in run
  r32).
