=======================================
r16 Clean make signoff and DRC windows
=======================================

1 Method
========

Each run cloned main into a fresh folder, linked ``build/`` to an empty folder
under ``/var/cache``, and ran ``make signoff THREADS=8`` as one command under
``/usr/bin/time -v``. The command builds both levels from RTL to GDS and their
views, runs the whole sign-off of each level with ``--record -j 8``, the own
checks (flat timing, scan shift through all 35 chains, SLVT share, tile
utilization, channels, the abstract's sensor opening, four-state runs), the
flat IR at 1.25 times the load and the probes. The release runs of section 4
followed in the same folder. The runs are listed in the next table.

=====  ========  ==========  ============  ===========  ========
Run    Commit    Wall time   Peak memory   Exit         Verdicts
=====  ========  ==========  ============  ===========  ========
r16a   2527fe2   1 h 24 min  9.7 GB        0            tile SIGNOFF PASS, top SIGNOFF PASS
r16b   cea019a   1 h 35 min  9.9 GB        0            tile SIGNOFF PASS, top SIGNOFF PASS
=====  ========  ==========  ============  ===========  ========

Peak memory is the largest resident set of any one process of the run.

2 Figures against the signed-off runs
=====================================

Run r16a gave the same DEF, LEF, Liberty, synthesized and final netlists at
both levels as the build behind r12 and r13, byte for byte, and every figure
of both whole runs equal to theirs, so ``runs/signoff.csv`` was rewritten
unchanged. The tile's DEF was also identical when built at four threads. The
one difference was the GDS of both levels, in 1,644 bytes of the tile's file,
all of them the library and structure dates that the stream carries. The GDS
is now written without dates (commit ffacfe9), and two merges of the same DEF
give identical files. Run r16b, on the commit that added the grids before the
IR fixes, the hold classes and the hand-off files, gave the same DEF, LEF,
Liberty and final netlists as r16a and the same figures. Its GDS is the first
streamed without dates. The figures of the runs are compared in the next
table.

===================================  ==================  ==================  ==================
Figure                               r12 and r13         r16a                r16b
===================================  ==================  ==================  ==================
tile setup at SS / hold at FF        +7.4 / +10.9 ps     +7.4 / +10.9 ps     +7.4 / +10.9 ps
top setup at SS / hold at FF         +17.3 / +8.0 ps     +17.3 / +8.0 ps     +17.3 / +8.0 ps
tile power, IR VDD / VSS             16.37 mW, 0.23 /    16.37 mW, 0.23 /    16.37 mW, 0.23 /
                                     0.20 %              0.20 %              0.20 %
top power, IR VDD / VSS              153.7 mW, 0.86 /    153.7 mW, 0.86 /    153.7 mW, 0.86 /
                                     1.05 %              1.05 %              1.05 %
coverage, lines / branches (top)     99.77 / 99.65 %     99.77 / 99.65 %     99.77 / 99.65 %
mutants caught, tile / top           96.7 / 96.7 %       96.7 / 96.7 %       96.7 / 96.7 %
flat setup / hold                    +22.4 / +8.1 ps     +22.4 / +8.1 ps     +22.4 / +8.1 ps
flat IR at 1.25 x, VDD / VSS         1.36 / 1.37 %       1.36 / 1.37 %       1.36 / 1.37 %
scan shift                           35 chains           35 chains,          35 chains,
                                                         101,505 flops       101,505 flops
SLVT share, utilization, channels    6.4 %, 52.6 %,      6.4 %, 52.6 %,      6.4 %, 52.6 %,
                                     9.83 um             9.83 um             9.83 um
abstract sensor opening              free M1 to M9       free M1 to M9       free M1 to M9
four-state runs                      5 of 5              5 of 5              5 of 5
probes                               9 of 9              9 of 9              9 of 9
===================================  ==================  ==================  ==================

3 DRC windows
=============

The sign-off DRC check runs the kit's deck on a sample of each die's windows,
42 of 208 for the tile and 415 of 2,072 for the top. Further runs of the
``drc`` check alone with ``--seed`` drew other samples on the signed-off
databases, each into its own folder. ``scripts/drc_windows.py`` counts the
distinct windows over the runs of a level, as the next table shows.

=========  ==================  =======  ===========  ==============
Level      Runs                Windows  New windows  Judged markers
=========  ==================  =======  ===========  ==============
tile       whole run r12       42       42           0
tile       seed 1              42       36           0
tile       seed 2              42       22           0
tile       seed 3              42       12           0
tile       seed 4              42       16           0
top        whole run r13       415      415          0
top        seed 1              415      227          0
top        seed 2              415      171          0
=========  ==================  =======  ===========  ==============

So far 128 of the tile's 208 windows (62 %) and 813 of the top's 2,072
windows (39 %) have been checked, and no run found a judged marker. The
markers of the rules that stock blocks break too (26,000 to 27,000 in a tile
sample) are not judged by the check and were not read. The draws overlap more
than independent samples would, so the rest of each die needs many more
seeds, and it has not been checked.

4 Release runs and hand-off
===========================

In the folder of r16b, ``signoff run --release -j 4`` followed on each level,
with the release bars and nothing open. The hand-off was then written by
``make handoff THREADS=4`` from a clone of commit 2744e6d with the layout of
r16b copied in; the content digests found every stage current, so nothing
was rebuilt. The results are given in the next table.

=============================  ===========================================================
Run                            Result
=============================  ===========================================================
``wmc_tile`` release           SIGNOFF PASS, 28 checks passed, record within 2 %
``wmc_top`` release            SIGNOFF PASS, 31 checks passed, record within 2 %, DRC on the
                               same 415 windows as r16b
``make handoff``               exit 0; both levels' files, the SAIF by net and by pin, 16
                               timing reports; setup at SS and hold at FF met in every
                               session (tile +7.2 / +10.8 ps, top +21.8 / +8.1 ps, flat
                               +22.4 / +8.1 ps in the functional mode)
=============================  ===========================================================
