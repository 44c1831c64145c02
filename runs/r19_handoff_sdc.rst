=====================================
r19 Stand-alone hand-off constraints
=====================================

1 Cause
=======

The hand-off copied the committed SDC of each level and mode. Those files
source the sign-off command's ``sdc.tcl`` and count every port delay from the
clock pin of one register, which that procedure picks nearest the mean clock
arrival of the layout and corner. Chip integration has neither the file nor
the layout's arrivals, so the hand-off SDCs did not stand alone. The hand-off
sessions also differed from the sign-off by up to 4.5 ps, as the next table
shows in ps (Integration Notes of release 1.0, section 6).

=======  =====  =====================  ==========================
Level    Mode   Hand-off, setup at SS  Sign-off, setup at SS
=======  =====  =====================  ==========================
tile     func   7.2                    7.4
top      func   21.8                   17.3
=======  =====  =====================  ==========================

2 Diagnosis
===========

Two causes were found on the release tile at SS in the ``func`` mode, each
with the sign-off's own constraints as read. The router's extraction of the
routed database read the worst setup slack at 5.69 ps, and the sign-off's SPEF
read 7.36 ps against the sign-off's 7.40 ps. Reading the committed SDC in the
router, the procedure picked a register other than the sign-off's. Its mean
arrival differed by 0.1 ps, but the picked register's late arrival was higher,
and the slack read 10.33 ps. The early and late arrivals of registers with the
same mean differ by up to 2 ps, so the pick decides the port slacks.

3 Fix
=====

``scripts/handoff_spef.tcl`` extracts each level in OpenROAD from its final
DEF with the platform's via resistances, which gives the sign-off's SPEF apart
from its header. ``scripts/handoff_sdc.tcl`` reads the committed SDC in
OpenROAD at each corner, as the sign-off does, with the clock-gate arc
condition dropped from copies of the sequential libraries so that the gated
registers of the ``shift`` mode count. It writes the constraints out and
replaces each reference pin by the register's late arrival for ``-max`` and
early arrival for ``-min``, added to inputs and taken from outputs. A first
version took the early arrival for an output's ``-max``, and every output's
slack then read 37.05 ps low, which is the reference register's spread
between early and late. The picked registers equal the sign-off's at both
levels, in both modes and at every corner. Per port, the stand-alone files
give the committed SDC's setup and hold slack within 0.001 ps in OpenROAD
(1,254 tile ports in ``func``, and 5,655 top ports in ``func`` and
``shift``, all at SS).

4 Result
========

``make handoff-timing`` on commit ``cb77ae5`` and the release layouts gave the
24 worst slacks of the Integration Notes, section 6, within 0.23 ps of a
slack-only sign-off run of each level (``signoff run ... --only slack``). The
next lines are from ``build/handoff/timing/signoff_compare.txt``.

.. code-block:: text

   wmc_tile  func   FF  setup      135.800     135.570   -0.230  ok
   wmc_tile  func   SS  setup        7.399       7.294   -0.105  ok
   wmc_top   func   SS  setup       17.305      17.290   -0.015  ok
   wmc_top   func   FF  hold         8.001       8.011    0.010  ok
   HANDOFF COMPARE PASS: 24 worst slacks within 1 ps of the sign-off

The check was seen to fail on a bad input. With the ``-max`` delay of
``reply1_sector[1]``, the start of the tile's worst setup path, 5 ps later in
a copy of ``wmc_tile.func.ss.sdc``, the comparison read 2.294 ps against
7.399 ps and failed (the probe ``handoff_timing`` of ``make probes``). The
generator fails on a result that still holds a reference pin, which was seen
with a copy of it that left the output delays unconverted.

5 Whole hand-off
================

The whole ``make handoff``, with the SAIF and the flat timing, then ran on
commit ``3af5505`` in 14 minutes and gave the same 24 figures, the same flat
results and every hand-off file of the Integration Notes, section 2. The
comparison used slack-only sign-off runs, not the whole runs of
``make signoff``, whose timing is the same check on the same layouts.
