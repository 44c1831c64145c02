=========================================
r18 Hold repair at its causes
=========================================

1 Method
========

Release 1.0 carried 7,905 hold buffers in each tile and 6,022 in the top,
69,262 in the block, and run r14 named their causes. This run took the causes
in the order of the release plan: the top first against the release 1.0 tile
views, then the tile's budgets from what that top delivers, then both levels
together. Each attempt rebuilt the changed level from its first changed stage
(``make wmc_top-final`` with the tile's files held, or the whole flow), and
was judged on the final stage of the flow, on ``make hold-classes`` and on the
four flat timing sessions with the tile pin report of run r17. The flow
figures are those of the final stage (extracted wires, the top timed through
the tile views).

2 Causes and fixes
==================

2.1 Clock tree estimate
-----------------------

``scripts/clock_arrivals.tcl`` lists the clock arrival at every register of
a level on a chosen estimate or SPEF. On the release 1.0 top the estimates,
against extraction, read the registers' clocks as in the next table (ps, the
mean and the spread over 5,186 registers).

===========================================  ===============  ==============  =============
Estimate                                     SS, late         FF, early       Tile pins, SS
===========================================  ===============  ==============  =============
placement, layer values                      +76.4 (70, 89)   +58.2 (53, 68)  +55.3
global route, layer values                   +87.8 (76, 105)  +64.8 (56, 79)  +65.0
placement, extraction rules                  -1.9 (-6, 3)     -1.3 (-5, 3)    -1.0
global route, extraction rules +1.0 (-2, 5)  +0.7 (-2, 3)     +1.5
===========================================  ===============  ==============  =============

The router's estimates take the platform's layer values, and its extraction
rules only when they are loaded after those values. Without the rules the tree
read 15 to 20 % slow and unevenly, the reply registers latest, so hold repair
at the tree stage padded the cache reply inputs, the tile-to-spine paths and
the spine's scan links against clocks that extraction does not give. Every
layout session now loads the rules (a hook of the router), and the top's hold
buffers fell from 6,022 to 3,669 with nothing else changed (attempt E1).

2.2 Padding beyond the margin
-----------------------------

The router's hold repair keeps slack in hand beyond its margin. At a margin of
0 ps one global-route repair added 1,720 buffers for 2 failing ends. The
estimate stages now repair real misses only (a margin of -0.5 ps), and the
routed layout is repaired to 3 ps on extracted wires without padding (E2 to
E4). The top's buffers fell to 2,005.

2.3 Cache reply inputs
----------------------

With the clocks right, the cache reply inputs still missed hold by 30 to 40 ps
before repair at both corners. Their budget counts from the mean arrival
through a reference register, and the 5 % derates on the whole clock latency
(about 300 ps at FF) apply to the reference's early and the reply register's
late clock with no common path credit. That is the budget's own cost and is
paid in delay. Hold repair may now take the kit's delay cells (HB1xp67 to
HB4xp67), one of which adds about 37 ps at FF where a BUFx4 of the same area
adds 22. Freed for every repair, the setup repair took 5,157 HB1xp67 as plain
buffers (E5), so they are freed for hold repair alone (E6). The class fell from
2,885 buffers to about 940 cells.

2.4 Tile clock pins
-------------------

Timed flat with the release 1.0 tile, the E6 top missed hold at the cache
reply inputs by 14.8 ps. Flat, the mean clock arrival counts the tiles'
96,320 registers, which came 13 to 28 ps early at FF, while the top's own
timing counts the spine's registers. The tiles' trees scale from SS to FF by
0.60 and the spine's by 0.68. After the tree, each tile clock pin now takes a
delay cell where the timer finds that it brings the worse of the tile's two
offsets closer (``flow/wmc_top/tile_clocks.tcl``, E7, E8), and the cache and
scan inputs are repaired with 12 ps of hold beyond their budget, the gap that
flat timing measured on them (E8, E9). The top against the release 1.0 tile
then held 1,159 buffers, flat setup +22.9 ps and hold +3.2 ps.

2.5 Tile budgets and scan links
-------------------------------

The tile's budgets were set from the flat times at its pins on the E9 top
(Specification, section 10.6). The reply buses arrive at least 24 ps after the
tile's mean at FF, so their hold budget is 15 ps, and about 2,000 reply-input
buffers a tile went. The scan links kept no margin of their own: flat and
alone they differed by at most 0.03 ps on all 96,320 scan inputs (r17), and
the last 3 ps are repaired on extraction. The scan-link class fell from
5,253 buffers to 92.

The budgets took four more attempts. The first missed the tile's setup at the
reply buffer's clock gates behind ``reply0_valid`` (-2.4 ps at 600 ps), so the
valid bits got their own budget of 495 ps, from their delivered 482 ps. The
top of E10 then delivered later than the budgets at the reset (675 ps) and the
reply data (up to 700 ps in E12), because it was repaired against the tile's
slack behind each pin, which its timing view showed, and not against the
budgets. In E11 the top's global-route setup repair was taken back whole
because it left a hold miss, which repairing hold ahead of setup cured (E12).
In E13 both views carried the budgets, with each port's slack taken out of its
arcs; the fast view took the top to 3,617 hold buffers and its setup repair
failed, so only the slow view carries them (E14), with setup margins of 35 ps
and more.

3 Attempts
==========

The attempts are compared in the next table. Hold buffers are cells named
``holdN``; "flat" is the worst slack of the four flat sessions.

=====  =========================================  ========  ================  =========  =================  ==================
Build  Change                                     Top hold  Top setup / hold  Tile hold  Tile setup / hold  Flat setup / hold
=====  =========================================  ========  ================  =========  =================  ==================
1.0    release 1.0 (r12, r13)                     6,022     +30.2 / +8.1      7,905      +13.7 / +10.8      +22.4 / +8.1
E1     estimates with the extraction rules        3,669     +14.5 / +9.6      1.0        1.0                not run
E4     real misses only, routed repair at 3 ps    2,005     +14.1 / +3.7      1.0        1.0                not run
E5     delay cells free for every repair          1,029     +10.7 / +3.4      1.0        1.0                not run, rejected
E6     delay cells for hold repair only           1,228     +13.0 / +3.0      1.0        1.0                +24.6 / -14.8
E7     one delay cell at each tile clock pin      1,011     +29.0 / +3.2      1.0        1.0                +20.6 / -7.3
E8     best of three cells, 8 ps input allowance  1,115     +24.9 / +3.8      1.0        1.0                +18.2 / -0.2
E9     12 ps input allowance                      1,159     +32.0 / +3.2      1.0        1.0                +22.9 / +3.2
E10    tile budgets, reply valid 495 ps           1,520     +51.7 / +5.4      739        +11.8 / +3.3       +14.2 / +3.3, pins
E12    hold ahead of setup at global route        1,656     +39.2 / +3.2      820        +17.3 / +3.2       +17.3 / +3.2, pins
E13    budgets in both views                      3,617     -129.9 / +0.8     1,277      +13.8 / +3.1       -129.1 / +3.0
E14    budgets in the slow view, wider margins    1,063     +21.6 / +3.6      691        +7.7 / +3.1        +12.1 / +3.4
=====  =========================================  ========  ================  =========  =================  ==================

Slacks are in ps. "1.0" marks the release 1.0 tile and its views, and "pins"
a build whose flat sessions found tile pins outside their budgets. E14 is the layout of the clean run r21. Its hold buffers by class are listed in
the next table, against r14.

===============================  ======  =====  =========
Class                            r14     E14    Area E14
===============================  ======  =====  =========
tile: scan QN to SI              5,253   92     5.7 um2
tile: input ports                2,628   563    46.1 um2
tile: flop to flop, outputs      24      36     2.8 um2
top: cache ports to spine        2,885   943    79.1 um2
top: tile to spine               1,817   0      0
top: spine scan links            1,206   115    6.8 um2
top: other                       114     5      0.5 um2
block (eight tiles and the top)  69,262  6,591  523.1 um2
===============================  ======  =====  =========

4 Not run or left open
======================

The fast view was left as the tile gives it, so the top is repaired for hold
against the tile's own arcs, and only flat timing holds it to the hold
budgets. The scan-link measurement of r17 was not repeated on the 1.1
layouts. The delay cells at the tile clock pins are chosen anew by each top
build.
