===================================================
r32 Release 2.2, the 1.12 GHz grade
===================================================

1 Grade and method
==================

Release 2.2 is release 2.1's RTL built again from synthesis at 892 ps
(Specification, section 16). ``make RELEASE=2.2`` builds release 2.0 and
release 2.1's ECO first, in a make of their own, checks their final DEFs, and
then builds the grade in ``build/wmc_tile_g112`` and ``build/wmc_top_g112``
from its own constraints, design files and settings. Releases 2.0 and 2.1 were
rebuilt from floorplan after each change to a file that they read (``make
release-starts THREADS=8``), and every rebuild gave 022284a6, 36561ab2 and
d31679cf.

2 Builds on the way
===================

Each build is a whole layout of both levels at six or eight threads (about
4 min a level), judged by flat timing (``make own-flat-timing``, 1.4 min) and
by the sign-off's slack and electrical checks (3 to 6 min a level). The
changes and the least margins of the tile pins' budgets, setup at SS and hold
at FF, are listed in the next table (ps).

=====  ===========================================================  =========  =========  =========
Build  Change                                                       Flat       Setup      Hold
                                                                    setup,     margin     margin
                                                                    hold
=====  ===========================================================  =========  =========  =========
1      synthesis and budgets at 892 ps, reply hold budget 35 ps,    +11.7,     39.4       1.1
       SM outputs' hold -25 ps, issue outputs 610 ps, scan 690 ps   -9.5
2      fast view: replies budget + 20 ps, issue, events and busy    +11.7,     39.1       11.1
       budget + 12 ps; cache hold allowance 24 ps                   +3.3
3      spine pins copied from 2.1's top; design repair slew         met, met   41.1       10.3
       margin 20 %
5      replies budget + 28 ps                                       -2.0,      1.6        10.9
                                                                    +3.4
6      replies budget + 24 ps; cache setup allowance 30 ps          +11.6,     41.6       12.4
                                                                    +3.4
7      build 6 with trial T5's 12 ps at the SM output ports         as 6       as 6       as 6
8      design repair on the extracted routes                        not run    not run    not run
9      design repair on global routes lifts ``test_mode``, no       +11.6,     40.3       9.0
       slew margin                                                  +3.4
10     fast view: SM inputs budget + 12 ps                          +11.6,     26.5       11.5
                                                                    +3.4
11     SM inputs' hold budget -30 ps, no view margin at the SM      +21.5,     42.3       14.5
       pins                                                         +4.3
12     scan inputs' setup budget 680 ps; a delay cell stage for     met, met   39.0       12.4
       hold misses that repair leaves on the routed tile
=====  ===========================================================  =========  =========  =========

Build 4 checked only the pin copy (pins equal to 2.1's but for their
placement status) and is not listed. Findings:

- Build 1's tile kept its reply pins without hold delay (no reply pin in the
  tile's hold classes), but the flat block missed hold at FF by 9.5 ps at the
  cache inputs, and events and busy kept 1.1 ps of hold margin. The tiles
  come 10 to 15 ps ahead of the spine's mean at FF, since no delay cell may
  bring one after it, which moves the flat mean earlier than the spine's.
- The first whole run of the grade's top failed its frozen pins (791 spine
  pins placed elsewhere by the pin placer on the new netlist) and 9 pins of
  one inverter's net at 0.367 ns of slew against 0.32 ns, which the router's
  extraction read under the limit.
- With 28 ps at the reply pins the repair moved the far tiles' reply bus to
  698 ps at SS (1.6 ps of setup margin), and a cache input lost 2.0 ps of
  flat setup behind a hold cell of the cache hold allowance: flat at SS the
  reference register is a tile's, about 27 ps later than the spine's mean.
- Build 7 came out byte for byte as build 6: the SM output ports already hold
  12 ps beyond their budget, so that part of trial T5 places no buffer in the
  grade's strips. T5's 6.6 ps loss at ``sm_req_valid`` on release 2.0 was not
  traced.
- The slew misses were on the core reset synchronizer's scan bypass net, an
  AND with ``test_mode``, which the functional SDC holds at 0. The router's
  timer gave the net no transition, so neither a 20 % slew margin (builds 3
  to 7) nor design repair on the extracted routes (build 8, whose rounds
  read no pin over a limit and were undone for setup) touched it. With
  ``test_mode`` lifted for the design repair on global routes the net was
  buffered, and the sign-off's frozen, electrical and slack checks pass
  (build 9).
- The tiles' mean clocks at FF came 9 to 14 ps later in build 9 than in
  build 6, with the same tree stage, and the SM inputs kept 9.0 ps of hold
  margin. Asking the top for 12 ps more at the SM pins (build 10) put hold
  buffers into the port strips and cost 13 ps of SM input setup margin, as
  trial T5 of run r30 did. The tile now holds the SM inputs from -30 ps
  (build 11).
- A clean ``make RELEASE=2.2 signoff`` of commit ``f89aaac`` (build 11's
  settings) gave the tile one hold miss at sign-off, 2.3 ps at FF from
  ``scan_in[2]`` to a reply buffer flop's scan input, whose clock comes
  25 ps after the tile's mean. The router read it 0.5 ps under its 3 ps
  margin with 22.9 ps of setup slack, and its hold repair found no move.
  The run was stopped. With the scan inputs at 680 ps the repair closed it
  (build 12: +3.5 ps on the flow's extraction, no delay cell needed by the
  new stage).
- The tile's grid: on build 6's placement the first grid of release 2.0
  (10.8 um, ``make ir-before``) gave +3.6 ps of setup at SS and 1.84 % of VDD
  drop (0.8 % allowed), at the south band's port buffers and reply buffer
  flops, (91.2, 1.4) um, against +9.5 ps and 0.33 % with the 5.4 um straps.
  The straps give back no setup at this period, so the pitch stays.

3 Clean runs
============

Each ran ``make RELEASE=2.2 signoff THREADS=8`` from a fresh clone with
``build/`` a link to an empty folder under ``/var/cache``.

- ``14bdd22``: stopped at its layout's sums, which a grade's make read as
  empty, since the ECO's sums stood inside the ECO's own rules (fixed in
  ``74259a8``).
- ``369b5dc``: release 2.0 and the ECO rebuilt with 022284a6, 36561ab2 and
  d31679cf; the grade's layouts equalled the dev build 6 byte for byte (tile
  ``7515eb93``, top ``d0672020``), and the tile gave SIGNOFF PASS (28
  checks). The dev build's whole run of the same top failed the sign-off's
  slew limit (9 pins, 368 ps against 320 ps), so the run was stopped during
  its top's whole run.
- ``f89aaac``: layouts of build 11 (tile ``35080642``); the tile's whole run
  failed slack, hold at FF -2.3 ps at one scan input, and the run was
  stopped.

A fourth, of commit ``2691814`` or later, is the grade's sign-off run, and
was not started in this session, because it takes about two and a half
hours beside the other runs. One earlier clean run of ``28605a1`` and the
dev runs beside it were lost when the disk filled (42 GB of old build
folders were removed since) and the shell that started them was restarted;
long runs now start in sessions of their own.

4 State of build 12
===================

Build 12 (commit ``2691814``, tile ``4e35abbb``, top ``46876914``, dev
build at eight threads) is the candidate for the grade's clean run. Its tile
passes the sign-off's slack and electrical checks (setup +4.5 ps, hold
+4.1 ps), its top the frozen, electrical and slack checks, and flat timing
passes with the least margins of the table in section 2. The tile's hold
stage found no endpoint to mend; it was exercised once on the routed tile
with a 5 ps margin (4 delay cells, the router at no violation, placement
legal). Whole runs of build 12 were started beside CI and lost to the
machine's memory (the tile's activity build was killed), so its power, IR,
DRC and function figures at sign-off are those of build 6's tile (run
``g112_tile_w1``: SIGNOFF PASS but for the record row, 16.2 mW, IR
0.33 %) and were not taken again. DRC draws: tile seeds 71 and 72 on build
12's GDS, no judged marker; the top's were not drawn.
