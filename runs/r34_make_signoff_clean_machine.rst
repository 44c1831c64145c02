=======================================================================
r34 make signoff on a machine without the Python modules, all five runs
=======================================================================

1 Run
=====

``make signoff THREADS=6`` ran from a fresh clone of commit ``80771dd``, with
``build/`` a link to an empty folder under ``/var/cache``, on a machine whose
``python3`` had neither matplotlib, Pillow nor pytest (``make prerequisites``
on commit ``e852435`` named those three missing and stopped). Nothing else ran
beside it. The clone had no lock folder beside it, so the lock check was not
applicable in its whole runs (each count below is one under that of a run
with the lock); ``signoff run --only lock`` of all five configurations on the
same commit, each into its own folder, passed.

``make python-modules`` made ``build/python`` and installed
``requirements.txt`` in 16 s, and the prerequisites then passed. The run
rebuilt release 2.0 and the ECO of release 2.1 with their sums (tile
``022284a6``, top ``36561ab2``, ECO top ``d31679cf``) and the grade with run
r33's layouts (tile ``4e35abbb``, top ``8fc6b082``). The grade's steps and
the second line of steps, releases 2.0 and 2.1, then ran side by side.

It took 2 h 53 min 50 s of wall time, its largest process peaked at 9,536,688 kB of
resident memory (``/usr/bin/time -v``), the machine's available memory fell
to 13.2 GB of 47 GB at its lowest (sampled every 20 s), and it exited
0 with 16 of 16 steps passed.

================================  ================================================
Step                              Verdict
================================  ================================================
``wmc_tile_g112`` whole run,      SIGNOFF PASS, 27 checks, 13:58 to 14:29
--record
``wmc_top_g112`` whole run,       SIGNOFF PASS, 30 checks, to 15:34
--record
flat timing, five sessions        PASS, setup +14.6 ps at SS, hold +4.2 ps at FF,
                                  +17.0 ps at SS; least tile pin margin 38.5 ps
                                  of setup (``sm_req_tag``)
scan shift                        PASS, 4 chains of the tile, 35 of the top
target check                      PASS, utilization 52.1 %, SLVT 11.6 % of the
                                  block, channels 9.76 to 9.90 um
abstract's sensor opening         PASS
four-state runs, patched RTL      PASS, 5 of 5
flat IR composed, 1.25 times      PASS, VDD 1.49 %, VSS 1.44 %
flat IR as one grid, 1.25 times   PASS, VDD 1.142 %, VSS 1.085 %, 1.3 min
hand-off constraints              PASS, 24 of 24 worst slacks within 1 ps
probes                            PASS, 20 of 20, to 16:17
releases 2.0 and 2.1 to GDS and   PASS (release 2.1's make: GDS and views of
views                             release 2.0's levels and the ECO, the ECO's
                                  frozen comparison, bump sources, sums)
``wmc_tile`` whole run, --record  SIGNOFF PASS, 26 checks, to 14:32
``wmc_top`` whole run, --record   SIGNOFF PASS, 29 checks, to 15:36
``wmc_top_eco`` whole run,        SIGNOFF PASS, 30 checks, to 16:41
--record
================================  ================================================

Every figure that the five whole runs recorded equals the one that
``runs/signoff.csv`` held before, from the runs of releases 2.0, 2.1 and 2.2,
so the file is unchanged.
Excerpts of the five reports are in ``runs/excerpts/r34_*_signoff.txt``
(``scripts/signoff_excerpt.py``).

2 Threads
=========

On the same machine, a clone of ``e852435`` built ``make release-starts
THREADS=4`` and ``make RELEASE=2.2 layout THREADS=4`` (11 min 38 s, beside
another build at four threads): all five final DEFs came out with the sums of the
eight-thread builds above, so ``make signoff`` at its default of four
threads builds the layouts that were signed.

A first attempt of this run at eight threads, beside a CI run, lost the
grade tile's power and IR checks when the kernel stopped the activity bench's
simulator build for want of memory (5.9 GB resident, 47 GB on the machine);
it was stopped and this run started at six threads with nothing beside it.
Each of the two lines of steps takes ``THREADS`` threads, so ``make signoff``
uses twice that many.

3 Checks of the new step
========================

``make python-modules`` with a pin that the package index does not hold
(``numpy==0.0.1``) failed with "pip could not install requirements.txt"
and left no ``build/python``, and ``make prerequisites`` failed after it;
with the committed pins it installed again and passed. The pinned set
installed into an environment without the system's modules passes ``pip
check`` and equals ``requirements.txt`` line for line; it also installed
under the system's Python 3.13.

CI (``.ci/run`` from a fresh clone of ``80771dd`` with an empty ``HOME``,
beside the first attempt above) passed 25 of 25 steps in 28 min 2 s, its new
first step installing the modules in 16 s.
