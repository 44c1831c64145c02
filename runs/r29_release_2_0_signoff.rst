==============================================
r29 Clean make signoff of release 2.0, exit 0
==============================================

1 Cause and fix
===============

Run r28 ended ``make signoff`` with exit status 2 on the hand-off
constraints: the hand-off timing sessions, run in the router's timer, read
the tile's worst hold at SS and TT 1.23 and 1.40 ps under the sign-off. The
router's timer takes the A2-to-Y arc of the AO32x1 gate ``_075334_``, behind
``reply1_data[238]``, 11.4 ps shorter than OpenROAD with the same slew and
load (19.6 against 31.0 ps at SS), since it picks another of the cell's
conditional arcs. The sessions now run in OpenROAD, the timer of the
sign-off (``scripts/handoff_timing.sh``, commit ``9ced3ee``).

OpenROAD with the kit's libraries as they are then missed the tile's hold in
the ``shift`` mode: 23.430 ps at SS and 13.358 ps at TT against the
sign-off's 17.581 and 11.368 ps. The kit's clock gates condition their
clock-to-GCLK arc on ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1
by case analysis the timer reads that condition as false and passes no
clock edge, so every register behind a gate went untimed and the worst
path became a scan-input path. The sessions read a run-time copy of each
sequential library without that condition on the gates' delay arcs (10 arcs
a library). On r28b's hand-off files the 24 sessions then gave every worst
slack of the sign-off to the thousandth of a ps (7 min 34 s at four
threads). The hand-off row left ``signoff/pending`` (commit ``2557f6f``).
No RTL, constraint, layout script or sign-off configuration changed against
``ff5c2e3``.

2 Run
=====

``make signoff THREADS=8`` ran from a fresh clone of commit ``2557f6f``,
with ``build/`` a link to an empty folder under ``/var/cache``. It took
1 h 49 min 54 s of wall time, beside the trials of run r30 and DRC draws at
four threads each; its largest process peaked at 9.0 GB of resident memory
(``/usr/bin/time -v``), and it exited 0. Its verdicts are listed in the next
table.

==================================  ==============================================
Step                                Verdict
==================================  ==============================================
``wmc_tile`` whole run, --record    SIGNOFF PASS, 27 checks passed
``wmc_top`` whole run, --record     SIGNOFF PASS, 30 checks passed
flat timing, five sessions          PASS, setup +12.8 ps at SS, hold +3.1 ps at
                                    FF (both modes), hold +13.9 ps at SS; every
                                    tile pin within its budget
scan shift                          PASS, 4 chains of the tile (12,040 flops),
                                    35 of the top (101,505 flops)
target check                        PASS: utilization 51.6 % (52 +-2 %), SLVT
                                    share 3.7 % (limit 32 %), channels 9.76 to
                                    9.90 um
abstract's sensor opening           PASS, keep-out free on M1 to M9
four-state runs                     PASS, 5 of 5
flat IR composed, 1.25 times        PASS, VDD 1.29 %, VSS 1.29 %
flat IR as one grid, 1.25 times     PASS, VDD 1.261 %, VSS 1.036 %, 1.3 min,
                                    1.08 GB
hand-off constraints                PASS, 24 of 24 worst slacks equal to the
                                    sign-off's (largest difference 0.000 ps)
probes                              PASS, 17 of 17
==================================  ==============================================

The build equals r28's byte for byte: every DEF of both levels, the GDS,
abstracts, netlists, SPEF files and timing views (md5 of the final DEFs:
tile ``022284a6``, top ``36561ab2``). Every figure that the whole runs write
to ``runs/signoff.csv`` equals r28's, and the excerpts
(``runs/excerpts/*_signoff.txt``) differ from r28's only in their build
folder. The figures of run r28 (its sections 3 to 7) therefore stand for
this build.

3 Release runs
==============

``signoff run --release`` ran on each level into its own output folder of
this build, beside ``make handoff``.

=============================  ======================================================
Run                            Result
=============================  ======================================================
``wmc_tile`` release           SIGNOFF PASS, 28 checks passed, record 21 of 21, -j 4,
                               39 min 38 s, 6.1 GB
``wmc_top`` release            SIGNOFF PASS, 31 checks passed, record 23 of 23, -j 6,
                               57 min 11 s, 8.9 GB
``make handoff THREADS=4``     exit 0 in 23 min 17 s, 2.7 GB: the hand-off constraints
                               give the sign-off's 24 worst slacks, flat timing
                               passes, and each level's SAIF power lies within 5 % of
                               the sign-off (tile -0.22 %, top's own cells +0.03 %)
=============================  ======================================================

4 DRC windows
=============

Seven more draws of the tile's ``drc`` check (seeds 40 to 46, four threads,
433 to 489 s each) ran on r28a's build, whose layout equals this one, as in
run r27. Over the whole run and the sixteen draws they reach 170 of the
tile's 195 windows (87.2 %, from 154), with 5, 1, 4, 3, 3, 0 and 0 new
windows a draw and no judged marker (21,994 to 23,969 markers in rules that
stock blocks break too). Of the 25 unchecked windows five lie on the south edge
(columns 0 to 4 of line 0), ten at the north-west and north-east corners,
three on the east edge and seven inside the core
(``scripts/drc_windows.py --map``). One more top draw (seed 33, four threads, 3,412 s) found
131 new windows, so the whole run and three draws reach 873 of the top's
1,944 windows (44.9 %, from 742), with no judged marker (295,119 markers in
rules that stock blocks break too).

5 Not run, open
===============

- The tile pins' hold margins stay under 10 ps on two classes (replies
  4.0 ps, SM outputs 9.6 ps; run r28, section 5). Five trials are recorded
  in run r30; none was taken, and the item stays in ``signoff/pending``.
- The draws leave 25 tile windows and 1,071 top windows unchecked.
- After the release commit, the hand-off power probe was changed to take
  its pin SAIF scopes from the probes recipe (commit ``ac9e50d``); ``make
  probes`` with that change passed 17 of 17 on this build (5 min 53 s). It
  was not run with the scopes left out.
