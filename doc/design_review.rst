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
