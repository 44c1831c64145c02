======================================
r04 Top placement and the request path
======================================

The first top placement used stand-in tile views (commit ee39a7b). Its worst
path ran from a tile's issue register through up to 250 um of top wire, the
spine buffer's pass-through and the round-robin arbiter into the cache port
register, and missed by 24.6 ps with ideal clocks (TNS -202 ps). The wire and
the arbiter could not both fit in one cycle, so a spine input register now
takes every tile-to-spine issue signal (commit 1df7db1). The first-line
latency grew from 12 to 13 cycles of the 16 allowed, and the tile's credit loop
was shortened to four cycles so that four credits still carry one request a
cycle.

With the real tile views (r05, commit 8e17e73) the spine placed at -20.8 ps
(TNS -1,406 ps). The placer had put the arbiters and cache port registers in
the middle of the spine (x 290 to 340 um), so four repeaters of about 75 ps
stood between ``u_spine.g_port[1].sent_valid`` and ``cache1_req_valid``:

.. code-block:: text

   u_spine.g_port[1].sent_valid$_DFF_P_/QN    83.3
   rebuffer4929 .. rebuffer4932, load_slew7441, output7022
   cache1_req_valid (out)                     463.5   required 445.0   slack -18.5

The fix places the cache port registers, arbiters and cache credit counters in
a fence 24 um wide at the east end, and the register block, event counters and
core reset synchronizer in a fence beside the keep-out (commit 4edb128). The
scan enable is held at 0 in the functional mode, so the layout gives it no
input delay, and its tree is left to the shift mode's 10 ns. The results are
given in the next table.

=====================================  ============  ============
Figure (ideal clocks, SS)              r05           r06
=====================================  ============  ============
placement WNS                          -20.8 ps      +56.4 ps
placement TNS                          -1,406 ps     0
placement worst hold                   +9.3 ps       +25.7 ps
global route WNS                       not run       +39.3 ps
global route overflow                  not run       0
=====================================  ============  ============

Two other layouts were tried and dropped. Fencing the reply registers at the
east end as well overflowed 148 gcells at the fence edge, where reply nets
detoured around the die, and the worst slack fell to -404 ps. Fencing the
request buffers of tiles 0 and 4 under their tiles, as first planned, gave
+11.8 ps at placement but -50 ps and 2,325 overflowing gcells at global route.
The placer's own spot for those buffers, in the middle of the spine, leaves
+115 ps from the buffer through the arbiter to the east-end register.

The clock tree, hold repair, detailed routing and sign-off of the top were not
run.
