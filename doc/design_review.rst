=====================================
Warp Memory Coalescer Design Review
=====================================

1 First review
==============

The architecture was reviewed before design work by reviewers who had only the
requirements and the architecture. They worked concrete cases through it and
reported each fault with its failing case. The findings and their fixes are
listed in the next table. A bench run is named by its ``+test`` value
(Specification, section 14.1), a flow run by its stage, and "open" marks a run
that does not exist yet.

+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none                    | Covered by                 |
+======+====================================+==========+============================================+============================+
| R1   | The merge-table loop is 24 to 26   | high     | Compare taken out of the loop into its own | tile placed timing,        |
|      | gate levels, 960 to 1,040 ps at SS |          | stage, bypass compare for the previous     | hazards                    |
|      | against about 800 ps.              |          | cycle's allocations, overflow test from    |                            |
|      |                                    |          | registered counts in an extra cycle. About |                            |
|      |                                    |          | 14 levels remain.                          |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R2   | A tile sending a line a cycle      | high     | Credit interface with a 4-entry buffer for | credits                    |
|      | while other tiles are granted      |          | each tile and port, a credit for each pop, |                            |
|      | overflows a 2-entry skid buffer    |          | and pass-through when empty.               |                            |
|      | and loses a request.               |          |                                            |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R3   | After a core reset in mid-warp the | high     | 2-bit beat number. After a reset or a      | reset_core                 |
|      | tile takes beats 2 and 3 as 0 and  |          | dropped beat the tile drops beats until    |                            |
|      | 1, and every later warp stays out  |          | beat 0 and counts them.                    |                            |
|      | of step.                           |          |                                            |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R4   | A reply from before a core reset   | high     | Drain window of DRAIN_CYCLES after a core  | drain, reset_core          |
|      | is delivered to the new warp in a  |          | reset, a cache contract that bounds        |                            |
|      | reused slot.                       |          | replies to it, and unmatched sectors       |                            |
|      |                                    |          | dropped and counted.                       |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R5   | A beat offered in the cycle in     | high     | Ready cleared from the tile's reset pin,   | reset_core, reset_both     |
|      | which the reset takes effect       |          | one cycle ahead of the rest of the tile.   |                            |
|      | completes its handshake and is     |          |                                            |                            |
|      | lost.                              |          |                                            |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R6   | A lone tile's four-sector warps    | high     | None. Eight entries match the tile's share | rates                      |
|      | get 0.44 sectors a cycle from 8    |          | of the cache ports, a quarter sector a     |                            |
|      | reply entries, one warp every 9    |          | cycle, and 20 entries would add 3,200      |                            |
|      | cycles.                            |          | flip-flops a tile. The rate is stated      |                            |
|      |                                    |          | (Specification, section 10.2).             |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R7   | A transpose read is one line but   | medium   | None. Gathering by group would need every  | rates                      |
|      | takes 16 return cycles.            |          | lane to select from every buffered word.   |                            |
|      |                                    |          | The rate is stated.                        |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R8   | Random line[0] leaves the cache    | medium   | The workload picks line[0]. Tile t starts  | workload (port_occupancy)  |
|      | ports idle up to 14 % and lowers   |          | in cycle t mod 4, and tiles t and t + 4    |                            |
|      | the power-virus activity.          |          | use opposite values, alternating each      |                            |
|      |                                    |          | warp.                                      |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R9   | 9,000 scan flip-flops fill 3,281   | medium   | Estimate raised to 26,000 cells and 9,300  | first tile synthesis       |
|      | um2 of the 4,500 um2 estimated for |          | um2 at 52 %. The outline is set from the   |                            |
|      | a tile.                            |          | first synthesis.                           |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R10  | A keep-out in mid-spine leaves two | medium   | Keep-out at the spine's west end under     | top global route, r06b     |
|      | 14.7 um corridors for about 646    |          | tile column 0, and every tile's spine pins |                            |
|      | nets.                              |          | in the eastern 60 % of its edge.           |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R11  | At sort width 4 the first line     | medium   | Width-4 sort in two stages, and an empty   | workload                   |
|      | reaches the cache port at cycle    |          | spine buffer passes a request through.     | (first_line_latency),      |
|      | 16, with no margin.                |          | Width 8 takes 13 cycles with the spine     | width-4 build (open)       |
|      |                                    |          | input register and is the width used.      |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+
| R12  | A core reset clears a fresh        | medium   | The acknowledge and read data of an access | reset_core, registers      |
|      | acknowledge, and reg_clk can catch |          | that was made are held through a core      |                            |
|      | the pulse and return read data 0.  |          | reset until the synchronized request       |                            |
|      |                                    |          | falls.                                     |                            |
+------+------------------------------------+----------+--------------------------------------------+----------------------------+

2 Second review
===============

The architecture with the first fixes was reviewed again. Each case in the next
table was worked through that version step by step, and every one of them held,
so each led to the fix shown.

+------+------------------------------------+----------+------+----------------------------------------+----------------------------+
| ID   | Failing case                       | Severity | Held | Fix                                    | Covered by                 |
+======+====================================+==========+======+========================================+============================+
| S1   | A hit computed before the beat     | high     | yes  | Compare stage behind the buffer,       | hazards                    |
|      | buffer goes stale while the beat   |          |      | repeated every cycle. Hits are used    |                            |
|      | waits, and can name an entry of a  |          |      | only within the open pass, and a       |                            |
|      | closed warp.                       |          |      | bypass covers the previous cycle's     |                            |
|      |                                    |          |      | allocations.                           |                            |
+------+------------------------------------+----------+------+----------------------------------------+----------------------------+
| S2   | Stale active records of a slot's   | high     | yes  | The active bits of the slot's four     | overflow, hazards          |
|      | previous warp match pass-0 sectors |          |      | entries are cleared at allocation, and |                            |
|      | that return before beat 3 is       |          |      | a slot is freed only after its warp    |                            |
|      | written.                           |          |      | has closed.                            |                            |
+------+------------------------------------+----------+------+----------------------------------------+----------------------------+
| S3   | A four-sector load loses every     | high     | yes  | Reservation by age across both ports.  | hazards                    |
|      | freed reply entry to one-sector    |          |      | When the oldest eligible load cannot   |                            |
|      | loads on the other port and waits  |          |      | reserve, no load issues.               |                            |
|      | for ever.                          |          |      |                                        |                            |
+------+------------------------------------+----------+------+----------------------------------------+----------------------------+
| S4   | The core's M8 and M9 straps cross  | high     | yes  | Straps cut out of the keep-out square, | top grid and IR, r08, r13; |
|      | the sensor bump's landing and via  |          |      | the opening shown in the abstract, and | check_abstract on r13      |
|      | stack and short to its supply.     |          |      | IR analysed with the straps cut.       |                            |
+------+------------------------------------+----------+------+----------------------------------------+----------------------------+
| S5   | A store's credit returned after    | high     | yes  | The contract is extended. Every        | drain                      |
|      | the drain window is counted        |          |      | request's credit, stores included,     |                            |
|      | against a cache buffer already in  |          |      | returns within DRAIN_CYCLES of the     |                            |
|      | use.                               |          |      | request.                               |                            |
+------+------------------------------------+----------+------+----------------------------------------+----------------------------+

3 Review of the boundary budgets
================================

The port budgets of the tile were derived again for release 1.1 from the
times that the top delivers (Specification, section 10.6). The changed plan
was reviewed by one reviewer who had only the requirements and the changed
sections. The cases in the next table were worked through it, with the
answer that the design and the runs give to each.

+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| ID     | Failing case                         | Severity | Held   | Fix, or reason for none                          | Covered by               |
+========+======================================+==========+========+==================================================+==========================+
| R11-1  | The hold budgets come from a top     | high     | partly | The budgets are taken from the 1.1 top with      | r18, flat pin report     |
|        | that the same release changes        |          |        | every change in place (r18). Two top builds with |                          |
|        | (estimates with the extraction       |          |        | the same tile budgets moved the earliest FF      |                          |
|        | rules, tile clock delay cells, hold  |          |        | times by at most 4.8 ps (SM inputs -16.4 and     |                          |
|        | repair on extraction), and a rebuild |          |        | -11.6 ps, replies 28.3 and 25.9 ps, issue        |                          |
|        | of the top can move the earliest     |          |        | outputs -32.4 and -32.2 ps). Flat timing reports |                          |
|        | times past them.                     |          |        | every tile pin against its budget in each make   |                          |
|        |                                      |          |        | signoff and fails on a negative margin.          |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-2  | The 15 ps scan-link margin is        | high     | partly | The last hold margin is now repaired on          | r17, r18 flat shift      |
|        | dropped on a measurement of the      |          |        | extraction at each level, so the estimate's tail | hold, sign-off slack     |
|        | tiles' own scan inputs at FF on the  |          |        | needs no margin. Links across the tile edge and  |                          |
|        | 1.0 layouts, which leaves out the    |          |        | the spine's links are timed flat in the shift    |                          |
|        | spine's links, the links across the  |          |        | mode at FF, and sign-off times hold in both      |                          |
|        | tile edge, SS and the 1.1 layouts.   |          |        | modes at SS, TT and FF. The measurement of the   |                          |
|        |                                      |          |        | tiles' scan inputs was not repeated on the 1.1   |                          |
|        |                                      |          |        | layouts.                                         |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-3  | The SLVT share was measured with     | medium   | partly | The share is reported for each level's final     | r18, check_targets       |
|        | 69,262 hold buffers in the count,    |          |        | netlist by the target check in make signoff.     |                          |
|        | the delay cells exist in SLVT, and a |          |        | Every delay cell that hold repair chose in r18   |                          |
|        | Vt swap after the last hold repair   |          |        | is RVT. Hold is timed after the last repair by   |                          |
|        | could take hold.                     |          |        | sign-off and by flat timing.                     |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-4  | The spine's scan links are repaired  | high     | partly | With the rules loaded the estimates came within  | r18                      |
|        | on an estimate that read the clock   |          |        | 6 ps of extraction at every register clock, and  |                          |
|        | tree 58 to 88 ps late, and with the  |          |        | the last 3 ps are repaired on extraction. That   |                          |
|        | rules loaded the data-path tail      |          |        | routed repair added 5 buffers in the top and 16  |                          |
|        | stays uncalibrated, so a link read   |          |        | in the tile in r18, against 1,054 and 671 in the |                          |
|        | at -0.4 ps can miss once extracted.  |          |        | tree stage.                                      |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-5  | Only the slow view carries the       | high     | yes    | Not changed in this release. A fast view with    | r18, flat pin report     |
|        | budgets, so the top is repaired for  |          |        | the hold budgets took the top from 1,063 to      |                          |
|        | hold against what the tile           |          |        | 3,617 hold buffers in one build (attempt E13).   |                          |
|        | tolerates, and a later tile that     |          |        | Flat timing, with every tile pin against its     |                          |
|        | still meets its budgets can fail     |          |        | budget, runs in every make signoff and fails on  |                          |
|        | flat.                                |          |        | such a tile.                                     |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-6  | A 35 ps setup floor cannot cover the | medium   | no     | The 60 ps moves came from builds whose slow view | r18, sign-off slack of   |
|        | 60 ps that the delivered times moved |          |        | still held the tile's slack. With the budgets in | the top                  |
|        | between builds.                      |          |        | the slow view the top is repaired against them,  |                          |
|        |                                      |          |        | and a later delivered time shows as a setup miss |                          |
|        |                                      |          |        | in the top's own timing.                         |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-7  | The text says that the tiles         | medium   | yes    | Section 10.6 now gives the window as measured    | r18                      |
|        | straddle the spine's mean at both    |          |        | and says that the tiles come early at FF. Each   |                          |
|        | corners, but every tile is early at  |          |        | hold margin of the table was checked against the |                          |
|        | FF, and the hold floor is smaller    |          |        | window and the repair margin.                    |                          |
|        | than the window plus the repair      |          |        |                                                  |                          |
|        | margin.                              |          |        |                                                  |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-8  | Section 10.6 uses two references for | medium   | partly | The top's budgets count from its own registers,  | r18 flat timing          |
|        | the top's port budgets, and the 12   |          |        | as sign-off measures them, and flat timing       |                          |
|        | ps hold allowance of the cache       |          |        | counts from the block's mean. The allowance      |                          |
|        | inputs has no setup counterpart at   |          |        | covers the measured gap at FF. Flat setup at SS  |                          |
|        | SS.                                  |          |        | is timed in every make signoff.                  |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-9  | IR fixes after the last hold repair  | high     | no     | The grid, straps and clock-cell padding are      | sign-off on r18          |
|        | can move clock arrival and take the  |          |        | built before placement and are unchanged in this |                          |
|        | 3 ps margin.                         |          |        | release. Sign-off times and analyses IR on the   |                          |
|        |                                      |          |        | same final database.                             |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R11-10 | The hold side of the top's port      | medium   | yes    | The top's SM, cache and scan ports hold from the | integration              |
|        | budgets is not stated, and a         |          |        | mean with a minimum delay of 0 ps, which section |                          |
|        | chip-level shortfall at the abutting |          |        | 10.6 now states. Chip integration must deliver   |                          |
|        | SM ports would not show at block     |          |        | it.                                              |                          |
|        | level.                               |          |        |                                                  |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+

4 Review of the release 2.0 outline and budgets
================================================

Release 2.0 moves the outline and derives the tile's port budgets again
(Specification, sections 10.6 and 11.2). The changed plan was reviewed by one
reviewer who had only the requirements and the changed sections. The cases
in the next table were worked through it, the first five named before the
review, with the answer that the design and the runs give to each.

+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| ID     | Failing case                         | Severity | Held   | Fix, or reason for none                          | Covered by               |
+========+======================================+==========+========+==================================================+==========================+
| R20-1  | The outline is fixed before routing  | medium   | no     | The outline was taken through placement, global  | r23, probes tile_outline |
|        | and IR could reject it, with 6.1 %   |          |        | and detailed routing and the tile's IR analysis  | and top_outline          |
|        | more M5 and M6 demand for each unit  |          |        | at the power-virus window before it was fixed.   |                          |
|        | of core than any routed tile.        |          |        | Global route left no edge without a free track,  |                          |
|        |                                      |          |        | detailed routing ended with no violation, setup  |                          |
|        |                                      |          |        | was +1.1 ps on the flow's extraction and the     |                          |
|        |                                      |          |        | drop 0.26 % against 0.8 %. M5 and M6 wire per    |                          |
|        |                                      |          |        | unit of core rose 3.9 %.                         |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-2  | A derivative moves the outline       | high     | yes    | Release 1.1 stays the release on the frozen      | sm_pin_map.py on r21 and |
|        | frozen at RTL freeze, and the SM     |          |        | outline. Release 2.0 has an outline, abstract    | r28                      |
|        | pins of tile column 3 move west by   |          |        | and pin map of its own, and its SM pins close up |                          |
|        | up to about 15 um while the SMs      |          |        | within a column by the width ratio, so an        |                          |
|        | abut.                                |          |        | abutting SM takes the new map. The Integration   |                          |
|        |                                      |          |        | Notes, section 4, give the move of every SM port |                          |
|        |                                      |          |        | from the die origin and from the die centre, and |                          |
|        |                                      |          |        | the map of every port.                           |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-3  | Settings measured only on 2.0        | low      | no     | Release 1.1's settings went into every build as  | r24, r25, r28,           |
|        | layouts would push the first builds  |          |        | provisional: no scan-link margin of its own,     | hold-classes             |
|        | back to release 1.0's 15 ps scan     |          |        | tile clock delay cells chosen per build, the 12  |                          |
|        | margin, about 5,250 buffers a tile,  |          |        | ps hold allowance and hold repair to 3 ps on     |                          |
|        | 54.4 % utilization and 42,000        |          |        | extraction. Measured again on the signed-off     |                          |
|        | buffers in the tiles.                |          |        | layout, each was borne out (flat minus alone at  |                          |
|        |                                      |          |        | most 0.034 ps on 96,320 SI pins, cache and scan  |                          |
|        |                                      |          |        | input gap at most 1.63 ps, 9.1 ps on build D).   |                          |
|        |                                      |          |        | The tile holds 855 hold buffers and routes at    |                          |
|        |                                      |          |        | 51.6 %.                                          |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-4  | One locked limit file per level      | medium   | yes    | The lock now holds the release 2.0 bands. The    | signoff lock on fbf2251  |
|        | cannot hold two outlines, so each    |          |        | lock check passes on the 2.0 commit and fails on | and cc75d6c              |
|        | release is signed against the limit  |          |        | the commit of release 1.1 (both limit files      |                          |
|        | files of its own commit.             |          |        | changed). Each release is signed against the     |                          |
|        |                                      |          |        | limit files and lock of its own commit, which    |                          |
|        |                                      |          |        | the README states with the commands that rebuild |                          |
|        |                                      |          |        | 1.0 and 1.1.                                     |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-5  | The area bands admit 13 um channels, | high     | partly | The bands are a coarse lock. The floorplan check | probes tile_outline,     |
|        | or 49.8 to 54.1 % utilization with   |          |        | holds both outlines to the database unit, the    | top_outline, channels,   |
|        | other cell areas, and an outline     |          |        | target check holds the channels to 10 um and the | utilization              |
|        | moved inside them.                   |          |        | routed tile to 52 +-2 %, and each of these fails |                          |
|        |                                      |          |        | on a bad input.                                  |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-6  | Four builds are few for the 35 ps    | medium   | no     | It did. Each class keeps its margins against     | r24, r28 section 5, flat |
|        | setup and 10 ps hold margins, and a  |          |        | each of the four builds pin by pin, but the      | timing                   |
|        | fifth build may fall beyond the      |          |        | release build, a fifth, keeps 4.0 ps of hold     |                          |
|        | worst one.                           |          |        | margin on the replies and 9.6 ps on the SM       |                          |
|        |                                      |          |        | outputs, since its tiles' clocks come later at   |                          |
|        |                                      |          |        | FF. Every pin still meets its budget, which flat |                          |
|        |                                      |          |        | timing in every make signoff checks and fails    |                          |
|        |                                      |          |        | on. The two margins stand open in                |                          |
|        |                                      |          |        | signoff/pending; deriving again would set the    |                          |
|        |                                      |          |        | replies' hold budget to 0 ps and the SM outputs' |                          |
|        |                                      |          |        | to -15 ps. Ten or more seeded builds were not    |                          |
|        |                                      |          |        | run.                                             |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-7  | Hold at SS and in the shift mode is  | medium   | partly | Flat timing now also times functional hold at SS | flat timing, SS func     |
|        | not reported, and the tiles come up  |          |        | with every tile pin against its budget (least    | hold                     |
|        | to 23 ps later at SS.                |          |        | margin 10.7 ps on build D and 8.3 ps on the      |                          |
|        |                                      |          |        | release build, SM inputs). Shift hold at FF was  |                          |
|        |                                      |          |        | reported already, against the same budgets.      |                          |
|        |                                      |          |        | Sign-off times hold at SS, TT and FF in both     |                          |
|        |                                      |          |        | modes at each level.                             |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-8  | Only the slow view carries the       | medium   | yes    | Flat timing reports every tile pin against its   | flat timing              |
|        | budgets, so the top can stop its     |          |        | hold budget at FF and at SS and fails on a       |                          |
|        | hold repair between the tile's real  |          |        | negative margin in each make signoff. A fast     |                          |
|        | need and the budget unseen.          |          |        | view with hold at the budgets was tried in       |                          |
|        |                                      |          |        | release 1.1 and cost 3,617 hold buffers and the  |                          |
|        |                                      |          |        | top's setup, so it was not made.                 |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-9  | The reference mean is defined two    | medium   | partly | The top's port budgets count from its own        | r25 and r28              |
|        | ways, and the 12 ps allowance sits   |          |        | registers' mean, as sign-off measures them, and  | port-hold-gap            |
|        | close to the window and the build    |          |        | the tile's from the tile's mean, which flat      |                          |
|        | spread.                              |          |        | timing measures at each pin. The gap between the |                          |
|        |                                      |          |        | top's own timing and flat timing at the cache    |                          |
|        |                                      |          |        | and scan inputs was measured at 9.1 ps at most   |                          |
|        |                                      |          |        | on build D and 1.63 ps on the release build,     |                          |
|        |                                      |          |        | under the 12 ps allowance.                       |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-10 | The sign conventions of the hold     | low      | partly | The sentence now gives the scale factors (0.60   | Specification 10.6, flat |
|        | budgets are not stated, and section  |          |        | for the tiles' trees, 0.68 for the spine's). The | pin tables               |
|        | 10.6 says the tiles' trees scale     |          |        | flat pin report states each convention in its    |                          |
|        | less than the spine's while leaving  |          |        | header, with the uncertainty of the top's        |                          |
|        | them early at FF.                    |          |        | constraints counted in the delivered time.       |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-11 | With 2.0 channels no on-grid set of  | medium   | no     | The tiles are placed on the M5 grid: their       | r28 top DEF, channels    |
|        | three channels gives the die width,  |          |        | origins (2.016, 137.520, 272.880 and 408.240 um) |                          |
|        | so a column's pins would sit off the |          |        | are multiples of 0.048 um, and the channels come |                          |
|        | top's M5 tracks.                     |          |        | out 9.900, 9.756 and 9.756 um. Detailed routing  |                          |
|        |                                      |          |        | of the top ended with no violation.              |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-12 | The SM pins take 116.7 um of the     | medium   | no     | The pins stand on the die edge and the straps    | floorplan check, r26     |
|        | 125.6 um edge, leaving little for    |          |        | end at the core edge 1.08 um inside, so they do  |                          |
|        | the M5 straps and later hot-spot     |          |        | not meet. The grid was not changed for the 2.0   |                          |
|        | straps.                              |          |        | hot spots. The floorplan check holds the pins on |                          |
|        |                                      |          |        | tracks at least two apart.                       |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-13 | The SM pin moves are given from the  | medium   | yes    | The Integration Notes give each move from the    | sm_pin_map.py            |
|        | die origin, while the bump array is  |          |        | die origin and from the die centre: columns 0 to |                          |
|        | centred on the die, so an integrator |          |        | 3 move +3.65 to +7.34, +0.05 to +3.74, -3.70 to  |                          |
|        | who places the block by its origin   |          |        | 0.00 and -7.44 to -3.74 um from the centre, and  |                          |
|        | moves every bump.                    |          |        | both edges 4.32 um inward.                       |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| R20-14 | Figures disagree: the die area, the  | low      | yes    | The die area is 189,855 um2, the channels 9.900, | Specification 11.2,      |
|        | sum of the channels, the             |          |        | 9.756 and 9.756 um with 2.061 um of edge space   | check_targets            |
|        | utilization's reference area and     |          |        | either side. Utilization is cells over core      |                          |
|        | stage.                               |          |        | rows, held at 52 +-2 % on the routed tile by the |                          |
|        |                                      |          |        | target check and at 51 +-2 % after placement by  |                          |
|        |                                      |          |        | the floorplan check.                             |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+

5 Review of the release 2.1 ECO
===============================

Release 2.1 changes the register map by an ECO on release 2.0's routed
databases (Specification, section 15). The plan of the change was reviewed by
one reviewer who had the requirements, the plan, and release 2.0's register
RTL, bench, fence script and sign-off notes. The cases in the next table were
found, with the answer that the design and the runs give to each. The
reviewer also checked and dismissed the timing of the new decode, the fence's
capacity and the IR drop of the new gates.

+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| ID     | Failing case                         | Severity | Held   | Fix, or reason for none                          | Covered by               |
+========+======================================+==========+========+==================================================+==========================+
| V1     | Release 2.0's register run fails on  | high     | no     | The bench patch changes exactly those lines:     | ECO bench, run registers |
|        | 2.1: it reads 0x03 expecting 0 and   |          |        | 0x03 expects 0x0201, and the five writes become  |                          |
|        | writes WARPS_2, REQUESTS_1,          |          |        | clears that restart the scoreboard's expected    |                          |
|        | REPLIES_0, UNMATCHED and DROPPED     |          |        | counts. The 2.0 bench in tb/ is unchanged and    |                          |
|        | expecting the writes to be ignored.  |          |        | still passes on release 2.0.                     |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| V2     | A clear's cycle cases cannot be made | high     | no     | At the ports the clear is a window (Interface    | ECO bench; spine unit    |
|        | or seen at the ports, since each     |          |        | 9.2 and 10), which the bench accepts either way. | bench                    |
|        | access takes the whole four-phase    |          |        | The cycle cases (an event in the clear's cycle,  |                          |
|        | handshake.                           |          |        | a carry pending at 0xFFFF, the cycle after a     |                          |
|        |                                      |          |        | clear, writes elsewhere) are checked every cycle |                          |
|        |                                      |          |        | in the spine's unit bench.                       |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| V3     | New cells cannot enter the register  | high     | no     | The ECO's cells join the fence's group before    | r31 layout log, frozen   |
|        | block's exclusive fence, so a clear  |          |        | they are legalized. All 524 stand inside the     | placement                |
|        | gate beside its flop would be pushed |          |        | fence, at most 10.5 um from their start places.  |                          |
|        | about 58 um east, under tiles 0 and  |          |        |                                                  |                          |
|        | 4.                                   |          |        |                                                  |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| V4     | A patch taken by register name from  | high     | no     | The patch is written as insertions into release  | r31: frozen, equiv, rtl, |
|        | a fresh synthesis swaps each         |          |        | 2.0's netlist, and the old cones stay: 524 cells | goals                    |
|        | counter's whole adder: 1,500 to      |          |        | added, none removed or resized, 998 nets         |                          |
|        | 2,000 cells in and out, event nets   |          |        | rewired. Equivalence proves the result against   |                          |
|        | rerouted along the spine.            |          |        | the patched RTL's synthesized netlist.           |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| V5     | Routing the patch moves wires that   | medium   | no     | Every untouched net is held as special wiring    | r31: eco_frozen, clock-  |
|        | the plan calls untouched, clock      |          |        | while the patch's nets route, and the clock nets | window, flat timing      |
|        | trunks too, with 3.1 ps of flat hold |          |        | a track wider. All 34,272 untouched nets keep    |                          |
|        | and 4.0 ps of reply hold margin      |          |        | the start's wiring (checked by make). Clock      |                          |
|        | left.                                |          |        | window, flat timing and pin margins are measured |                          |
|        |                                      |          |        | again on 2.1.                                    |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+

6 Review of the release 2.2 plan
================================

Release 2.2 is the 1.12 GHz grade of release 2.1 (Specification, section 16).
Its plan was reviewed by one reviewer who had the requirements, the plan, the
locked limits of the grade and a fresh build of release 2.1 with its timing
reports, looking at the budgets across the tile boundary at the shorter
period, the sign-off's checks of the new configurations, and keeping releases
2.0 and 2.1 buildable. The cases in the next table were found, each worked out
on the 2.1 layouts, with the answer that the design and the runs give to it.

+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| ID     | Failing case                         | Severity | Held   | Fix, or reason for none                          | Covered by               |
+========+======================================+==========+========+==================================================+==========================+
| W1     | The reply pins cannot close setup at | high     | no     | The reply hold budget rises to 35 ps and the     | r32 flat timing of       |
|        | 892 ps while the tile keeps their    |          |        | tile's reply inputs take no hold buffer. The     | builds 2, 3 and 6, tile  |
|        | hold delay: 12 ps of margin against  |          |        | fast view asks the reply pins for the budget and | hold classes; flat       |
|        | 35, about 113 ps of hold delay in    |          |        | 24 ps, so the top puts the delay on the near     | timing of release run    |
|        | the tile that only column 3 needs.   |          |        | tiles' drops. No tile's mean comes after the     | r33 (13.5 ps of reply    |
|        |                                      |          |        | spine's at FF. Replies keep 57.5 ps of setup and | hold margin)             |
|        |                                      |          |        | 10.3 ps of hold margin over three builds.        |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| W2     | The period, budgets and flavours sit | high     | no     | RELEASE=2.2 selects the grade's own SDCs,        | make release-starts, the |
|        | in files that 2.0 and 2.1 build      |          |        | design files, settings and folders. New settings | CI's placed tile sum     |
|        | from, so an edit for 892 ps moves    |          |        | default to 2.0's behaviour, and every make that  |                          |
|        | 2.0's layouts and stops the ECO.     |          |        | builds 2.0 or 2.1 checks 022284a6, 36561ab2 and  |                          |
|        |                                      |          |        | d31679cf. CI holds the placed 2.0 tile to its    |                          |
|        |                                      |          |        | sum.                                             |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| W3     | ``sm_req_valid`` starts 16 ps short  | high     | no     | The SM outputs hold inside the tile (budget      | r32 flat timing, trial 7 |
|        | with trial T5, whose repair at the   |          |        | -25 ps), and the tile synthesized at 892 ps      |                          |
|        | SM output ports puts buffers into    |          |        | meets the unchanged 485 ps budget:               |                          |
|        | the strips the SM inputs cross.      |          |        | ``sm_req_valid`` keeps 42.1 ps of setup margin.  |                          |
|        |                                      |          |        | With T5's 12 ps at the SM output ports added,    |                          |
|        |                                      |          |        | the grade's top came out byte for byte the same, |                          |
|        |                                      |          |        | since those ports hold that much already, so the |                          |
|        |                                      |          |        | suspected part of T5 places no buffer here. The  |                          |
|        |                                      |          |        | 6.6 ps of T5 on release 2.0 was not traced, and  |                          |
|        |                                      |          |        | that part of T5 was not taken.                   |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| W4     | Keeping 2.0's tile grid keeps the    | high     | no     | On the grade's placement the 5.4 um straps gave  | make ir-before-timing of |
|        | 15.8 ps of setup that its straps     |          |        | +9.5 ps of setup against +3.6 ps with the first  | the grade's tile (r32)   |
|        | gave back on the same placement.     |          |        | grid, so they give back nothing at 892 ps and    |                          |
|        |                                      |          |        | stay at one pitch.                               |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
| W5     | The flat IR and hand-off power of    | high     | no     | The activity run takes the period of the signed  | flat IR as one grid,     |
|        | 1.12 GHz would come from a 1.06 GHz  |          |        | configuration's design file, measures the        | make handoff, probe      |
|        | run, whose window opens 33 cycles    |          |        | back-to-back traffic and fails when the power    | activity_window          |
|        | before the back-to-back traffic.     |          |        | window lies outside it (seen on W5's case and on |                          |
|        |                                      |          |        | a window from 1000 ns).                          |                          |
+--------+--------------------------------------+----------+--------+--------------------------------------------------+--------------------------+
