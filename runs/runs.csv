run,level,stage,commit,sort_width,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,note
r01a,wmc_tile,synthesis,a609e7f,8,50152,6846,,,,,,,,first synthesis of the full tile RTL; SS LVT only
r01b,wmc_tile,synthesis,a609e7f,4,33579,,,,,,,,,same RTL at sort width 4
r02,wmc_tile,placement,a2007da,8,57798,9090,52.3,45.9,0,,,,2.7,first full-size placement with scan flops and 97 clock gates; ideal clocks
r02b,wmc_tile,placement,a2007da,4,,5493,,50.8,0,,,,,same flow at sort width 4; die 106.2 x 123.9 um
r03a,wmc_tile,placement,251dc4c,8,,,,-59.9,,,,,,spine-edge budgets at 665 ps put scan_en (fanout 12040) in a 250 ps window
r03b,wmc_tile,placement,251dc4c,8,,,,-6.7,,,,,,scan_en back to 400 ps; reply0_valid write decode misses at 665 ps
r03c,wmc_tile,placement,251dc4c,8,57172,9090,51.9,31.1,0,,,,4.2,spine inputs at 600 ps and outputs at 665 ps
r04a,wmc_top,placement,ee39a7b,8,17117,,11,-24.6,-202,8.9,0,,,stand-in tile views; tile issue output to arbiter to cache register misses
r04b,wmc_top,global route,ee39a7b,8,17117,,,,,,0,,,stand-in tile views; 649 mm of wire
r05,wmc_top,placement,8e17e73,8,,148690,12.6,-20.8,-1406,9.3,,,,real tile views after the spine input register; cache port register placed mid-spine
r06,wmc_top,placement,4edb128,8,,,,56.4,0,25.7,,,,east fence for cache-port registers and arbiters; west fence for the register block
r06b,wmc_top,global route,4edb128,8,,,,39.3,0,,0,,,tightest gcell 106 % on the west fence edge
r06c,wmc_top,global route,4edb128,8,,,,-404,,,148,,,scratch: reply registers fenced east too; reply nets detoured; not kept
r06d,wmc_top,global route,4edb128,8,,,,-50,,,2325,,,scratch: request buffers of tiles 0 and 4 fenced under their tiles; not kept
r07a,wmc_tile,clock tree,1c47615,8,,9748,,5.3,0,11.0,,,,707 tree buffers and 6108 hold buffers; DC clock gates barred after an 8.2 ps miss
r07b,wmc_tile,global route,1c47615,8,,,,7.6,0,14.7,0,,,26 edges one track over the adjusted capacity and none over the real one
r07c,wmc_tile,detailed route,1c47615,8,,9866,56.0,11.3,0,11.2,0,0,5.1,0 router violations; 501325 um of wire; IR before the grid change VDD 1.90 % VSS 1.24 %
r07d,wmc_tile,sign-off,1c47615,8,,9866,56.0,8.9,0,11.3,0,0,5.1,whole run FAIL on structure and a stale pending row; IR VDD 0.28 % VSS 0.21 %; DRC and LVS pass
r08a,wmc_top,clock tree,9fd70ce,8,,,,-10.8,-86.5,9.8,,,,placement estimate; SLVT tree with a BUFx24 root; 20 clock buffers in one column 30 um east of the keep-out
r08b,wmc_top,global route,9fd70ce,8,,,,-26.7,-245.6,7.2,0,,,global-route estimate reads the SM paths 35 ps worse than extraction; 5688 edges over the adjusted capacity with free tracks
r08c,wmc_top,detailed route,9fd70ce,8,30457,149700,83,11.3,0,1.6,0,0,22.1,8052 hold buffers; IR VDD 0.42 % VSS 0.49 % with midway M8 and M9 straps (0.54 and 0.68 % without)
r08d,wmc_top,sign-off,9fd70ce,8,30457,149700,83,9.3,0,2.7,0,0,22.1,"whole run FAIL on port buffers of the SM ports, levels, record and a stale pending row; DRC and LVS pass"
r09,wmc_tile,sign-off,f6c04db,8,49869,9819,56.0,8.9,0,11.3,0,0,5.1,whole run with --record: SIGNOFF PASS; IR at the power-virus window VDD 0.28 % VSS 0.21 %; 16.1 mW
r10,both,make from a clean clone,1477001,8,,,,,,,,,,plain make rebuilt both levels to GDS with the tile views in 3 min 33 s; the top's bump feed points equal the committed ones
r11a,wmc_tile,sign-off,cb1f182,8,49869,9898,52.6,7.4,0,10.9,0,0,5.1,grown outline and -10 ps SM-input hold budget; whole run FAIL on the RTL check only (340 registers through the unpaired u_sort.valid_q[3])
r11b,wmc_tile,sign-off,98e5803,8,49869,9898,52.6,7.4,0,10.9,0,0,5.1,packed valid_q; whole run with --record: SIGNOFF PASS; IR VDD 0.23 % VSS 0.20 % at 16.4 mW
r11c,wmc_top,sign-off,ae9746d,8,,,,,,,,,,port strips; the placement check stopped on a range error (647 >= 197) on rows with gaps in y
r11d,wmc_top,global route,6a5f1f3,8,,,,,,,,,,scratch: channel rows let 12000 spine cells into the port strips; overflow on the north edge (usage 65 of 36); not kept
r11e,wmc_top,sign-off,6a5f1f3,8,,,81.9,17.3,0,8.0,0,0,18.7,whole run FAIL only on three pending rows that covered nothing; port buffers pass; IR VDD 0.86 % VSS 1.05 % at the power-virus window
r12,wmc_tile,sign-off,7647e67,8,49869,9898,52.6,7.4,0,10.9,0,0,5.1,whole run with --record after the new hazards cases: SIGNOFF PASS; mutants 96.7 %; IR VDD 0.23 % VSS 0.20 % at 16.4 mW
r13,wmc_top,sign-off,7647e67,8,,,81.9,17.3,0,8.0,0,0,18.7,"whole run with --record: SIGNOFF PASS; port buffers, levels and goals pass; IR VDD 0.86 % VSS 1.05 % at 153.7 mW; flat setup +22.4 hold +8.1 ps; flat IR 1.36/1.37 % at 1.25 times"
r14a,wmc_tile,sign-off,c9e9935,8,,9777,,3.1,0,5.2,,,,scan links repaired to 8 ps: 5456 hold buffers against 7905; partial whole run passed every check that ended; IR VDD 0.24 % VSS 0.21 % at 16.6 mW; taken back
r14b,wmc_top,detailed route,c9e9935,8,,160803,82,-20.4,,6.7,,,,with the r14a tile: 8828 hold buffers; sm1_rsp_data outputs miss setup behind 7 hold buffers; not signed off; taken back
r15a,wmc_tile,power and IR,6eb0eaf,8,,,,10.3,0,11.8,,,,grid before its fixes on the signed-off placement (M5 and M6 at 10.8 um; 0.12 um M5; no clock padding); VDD 1.81 % VSS 0.77 % at 16.30 mW; slack from the sign-off check
r15b,wmc_top,power and IR,8ab17bb,8,,,,17.2,0,7.9,,,,no midway M8 and M9 straps on the signed-off placement and tree; VDD 1.15 % VSS 1.34 % at 153.66 mW; feed points from its own grid
r15c,both,flat IR,8ab17bb,8,,,,,,,,,,pair before the fixes at 1.25 times: VDD 3.60 % (over 3 %) VSS 2.29 %
r15d,wmc_top,sign-off,8ab17bb,8,,,,15.4,0,8.0,,,,scratch: one more M8 and M9 strap of each net every 40 um on the signed-off placement; VDD 0.80 % VSS 0.94 %; keep-out 0.45/0.42 %; 1.9 ps of setup given back; not kept
r16a,both,make signoff,2527fe2,8,49869,9898,52.6,7.4,0,8.0,0,0,6.4,clean clone at 8 threads: tile and top SIGNOFF PASS; every own check and 9 probes pass; figures equal r12 and r13; GDS differed in dates only; 1 h 24 min
r16b,both,make signoff,cea019a,8,49869,9898,52.6,7.4,0,8.0,0,0,6.4,clean clone at 8 threads: tile and top SIGNOFF PASS; every own check and 9 probes pass; layout and figures equal r16a; GDS without dates; 1 h 35 min
r16c,both,release,cea019a,8,49869,9898,52.6,7.4,0,8.0,0,0,6.4,signoff run --release on the r16b build: tile SIGNOFF PASS (28 checks) and top SIGNOFF PASS (31 checks) with nothing open; release 1.0
r17a,both,flat pin budgets,cea019a,8,,,,22.4,0,8.1,,,6.4,flat sessions with tile pin tables on the r16b layouts: all four fail on pin budgets (SM ports at SS and FF; shift budgets 3000 against 2000 ps) while every flat slack is positive; SI hold flat within 0.03 ps of alone but for 32 chain heads; global-route estimate over extraction 7.6 ps at 99.9 % and 12.0 ps at most
r19,both,hand-off timing,cb77ae5,8,,,,,,,,,,stand-alone SDC per level mode and corner on the release layouts; parasitics and reference registers as at sign-off; 24 worst slacks within 0.23 ps of slack-only sign-off runs; probe with one delay 5 ps later fails
r18a,wmc_top,final,8f57c70,8,,,,14.1,0,3.7,,,,top on the 1.0 tile views: estimates with the extraction rules (3669 hold buffers) then real misses only at estimate stages and 3 ps on extraction: 2005 hold buffers
r18b,wmc_top,final,3109a9a,8,,,,32.0,0,3.2,,,,delay cells for hold repair; one delay cell at a tile clock pin where it helps; 12 ps hold allowance at clk inputs: 1159 hold buffers; flat +22.9/+3.2 with the 1.0 tile
r18c,both,final,ace88e9,8,,,,7.7,0,3.1,,,,tile budgets from delivered times with the slow view carrying them: tile 691 and top 1063 hold buffers (6591 in the block); top +21.6/+3.6; flat +12.1/+3.4 with every tile pin in budget
r21a,both,make signoff,cc75d6c,8,50057,9221,49.0,3.6,0,2.1,0,0,4.6,clean clone at 8 threads: tile and top SIGNOFF PASS; own checks pass but tile utilization 49.0 % (pending); 11 probes pass; hand-off SDC within 0.44 ps; 6591 hold buffers in the block; 1 h 36 min; 9.6 GB at most
r20,both,DRC windows,cc75d6c,8,,,,,,,,0,,drc check alone with seeds 11 to 25 on the release 1.1 tile: 183 of 208 windows with the whole run; top whole run only (415 of 2072); no judged marker
r21b,both,release,cc75d6c,8,50057,9221,49.0,3.6,0,2.1,0,0,4.6,signoff run --release on the r21 build: tile SIGNOFF PASS (28 checks) and top SIGNOFF PASS (31 checks); make handoff exit 0 in 14 min; release 1.1
r22,both,flat grid IR,d0d60d2,8,,,,,,,,,,make flat-ir-grid on the release 1.1 layouts of r21: one flat grid at 1.25x with each tile's power from its SAIF scope; VDD 1.117 % and VSS 1.073 % against 3 %; composed 1.254 and 1.325 %; 1 min 13 s and 1.13 GB at 4 threads; OpenROAD's solver 1.031 and 1.113 % in 17 min 32 s and 9.8 GB
r23,wmc_tile,outline trial,5d76347,8,,,52.1,1.1,,3.2,0,0,,release 2.0 outline 2286 sites by 535 rows (125.604 x 146.610 um) through placement and global and detailed routing: 16 gcell edges over the adjusted capacity all with free tracks; 0 routing violations; flow setup +1.1 ps and hold +3.2 ps; IR 0.23/0.26 % at 15.16 mW; outline fixed
r24,both,budgets,e12134c,8,49723,9157,51.6,1.7,0,3.0,0,0,3.8,tile budgets from five top builds on the 2.0 outline (A with the 1.1 budgets and 30 ps skew bound; E1 B C D): sm_req_valid 485 ps; replies 700 ps; spine-input hold 10 ps; scan-input hold -5 ps; issue and event output hold -50 and -20 ps; every class keeps 35 ps setup and 10 ps hold margin over E1 to D; build D figures
r26,both,IR hot spots,e12134c,4,,,,17.5,0,1.8,,,,grids before their fixes on the placement of build D: tile 1.63 % VDD and 0.89 % VSS at the south edge (0.29 and 0.26 % after; setup +17.5 before and +1.7 ps after); top 0.92/0.98 % within 1.6 % before its strap pairs; flat composed 3.18/2.29 % before
r25,both,provisional settings,e12134c,8,,,,,,3.1,,,,build D of r24 as rebuilt in the first make signoff of release 2.0: SI flat at most 0.066 ps worse than alone (none over 0.5 ps); flat tile window SS +2.9 to +8.9 ps and FF -10.7 to -5.9 ps with no delay cell; cache and scan input gap at most 9.10 ps against the 12 ps allowance; hold at FF tile 3.14 ps and top 3.16 ps with none under 3 ps as the stages read it (tile issue outputs 0.81 ps with the SPEF read first); all four settings borne out
r28a,both,make signoff,ff5c2e3,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,clean clone at 8 threads on the replaced machine: tile and top SIGNOFF PASS and every own check passed; flat grid IR failed for want of matplotlib; stopped during the hand-off step
r28b,both,make signoff,ff5c2e3,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,clean clone at 8 threads: layout equal to r28a byte for byte; tile (27) and top (30) SIGNOFF PASS; every own check passes (utilization 51.6 %; flat timing +12.8/+3.1 ps; flat IR grid 1.261/1.036 % and composed 1.29/1.29 %); exit 2: hand-off hold of the tile at SS and TT 1.23 and 1.40 ps beyond the sign-off (limit 1 ps) and two probes without bad input; 8396 hold buffers; 1 h 35 min; 9.0 GB
r28c,both,release,ff5c2e3,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,signoff run --release: tile SIGNOFF PASS (28 checks; on r28a's equal files) and top SIGNOFF PASS (31 checks; on r28b after a first run lost its activity step); make handoff exit 2 in 12 min on the hand-off hold alone (SAIF power within 0.22 %); release 2.0
r27,both,DRC windows,ff5c2e3,8,,,,,,,,0,,drc check alone with seeds 31 to 39 on the release 2.0 tile (154 of 195 windows with the whole run) and 31 and 32 on the top (742 of 1944); no judged marker
r29a,both,make signoff,2557f6f,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,"clean clone at 8 threads: layout equal to r28's byte for byte; tile (27) and top (30) SIGNOFF PASS; every own check passes; hand-off constraints 24 of 24 equal to the sign-off in OpenROAD sessions; probes 17 of 17; exit 0; 1 h 50 min beside r30; 9.0 GB"
r29c,both,DRC windows,2557f6f,8,,,,,,,,0,,"drc check alone on the equal layout of r28a: tile seeds 40 to 46 (170 of 195 windows with r27's runs), top seed 33 (873 of 1944); no judged marker"
r30,both,hold margin trials,2557f6f,8,,,,12.8,0,3.1,,,,"five builds with fast-view hold margins at tile inputs and repair allowances where the tiles' outputs are captured; T5 keeps every tile-pin hold margin at 11.0 ps or more on the release tile but sm_req_valid's setup margin at 31.6 ps; no sign-off run; not taken"
r29b,both,release,2557f6f,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,"signoff run --release on r29a's build: tile SIGNOFF PASS (28 checks; 40 min at -j 4) and top SIGNOFF PASS (31 checks; 57 min at -j 6); make handoff exit 0 in 23 min (hand-off constraints 24 of 24 equal; SAIF power within 0.22 %); release 2.0"
r31a,both,make signoff,52dfdc1,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,"release 2.1: clean clone at 8 threads rebuilds release 2.0 (final DEFs equal to r28's) and applies the register map ECO on the top (524 cells, 998 nets, 34272 untouched nets with 2.0's wiring, 0 router violations, 26 s); tile (27) and wmc_top_eco (31, frozen and goals) SIGNOFF PASS; every own check passes; hand-off constraints 24 of 24 equal; probes 19 of 19; exit 0; 2 h 18 min; 10.1 GB"
r31c,both,DRC windows,52dfdc1,8,,,,,,,,0,,"drc check alone: tile seeds 31 to 39 drawn again and 47 to 67 (182 of 195 windows), top seed 34 on 2.1's GDS (596 of 1944 with the whole run); no judged marker"
r31b,both,release,52dfdc1,8,49723,9157,51.6,1.7,0,3.0,0,0,3.7,"signoff run --release on r31a's build: tile SIGNOFF PASS (28 checks; 49 min at -j 4) and wmc_top_eco SIGNOFF PASS (32 checks; 1 h 2 min at -j 6); make handoff exit 0 in 23 min (hand-off constraints 24 of 24 equal; SAIF power within 0.22 %); release 2.1"
r32a,both,grade builds,2691814,8,56582,9295,52.1,4.5,0,4.1,0,,11.8,"1.12 GHz grade, twelve dev builds of both levels at 892 ps; build 12: tile sign-off setup +4.5 ps, hold +4.1 ps; top frozen, electrical and slack pass; flat +21.5/+4.3 ps on build 11; least tile pin margins 39.0 ps setup and 12.4 ps hold; no clean sign-off run yet"
r32b,both,make signoff,369b5dc,8,,,,,,,,,,"clean make RELEASE=2.2 signoff runs of 14bdd22, 369b5dc and f89aaac, each stopped: empty sums in the grade make, the top's slew on the reset bypass net, one tile hold miss of 2.3 ps; 2.0 and 2.1 rebuilt with their sums in each; tile SIGNOFF PASS (28) on 369b5dc"
r33a,both,make signoff,ac7afc8,8,49803,9248,52.1,4.5,0,4.1,0,0,11.6,"clean make RELEASE=2.2 signoff of ac7afc8 exits 0 with 12 of 12 steps in 1 h 59 min (8 threads, 10.5 GB): wmc_tile_g112 SIGNOFF PASS (28 checks), wmc_top_g112 SIGNOFF PASS (31; setup +27.0 ps, hold +4.0 ps); flat +14.6/+4.2 ps; least tile pin margins 38.5 ps setup and 13.5 ps hold; probes 20 of 20; grade layouts tile 4e35abbb, top 8fc6b082"
r33b,both,release,ac7afc8,8,49803,9248,52.1,4.5,0,4.1,0,0,11.6,"signoff run --release on r33a's build: tile SIGNOFF PASS (29 checks; 44 min at -j 4), wmc_top_g112 SIGNOFF PASS (32; 1 h 21 min at -j 4); make RELEASE=2.2 handoff exit 0 in 22 min (24 of 24 worst slacks within 0.001 ps; SAIF power within 0.29 %); release 2.2"
r34,both,make signoff,80771dd,8,49803,9248,52.1,4.5,0,4.1,0,0,11.6,"clean make signoff of 80771dd on a machine whose python3 lacked matplotlib, Pillow and pytest exits 0 with 16 of 16 steps in 2 h 54 min (6 threads for each of two lines of steps, 9.5 GB): pinned modules installed into build/python in 16 s; wmc_tile_g112 (27 checks) and wmc_top_g112 (30) SIGNOFF PASS with r33's layouts, every own check and probes 20 of 20; beside them wmc_tile (26), wmc_top (29) and wmc_top_eco (30) SIGNOFF PASS; lock not applicable in the clone; runs/signoff.csv unchanged"
r34b,both,make signoff,80771dd,8,,,,,,,,,,"first attempt of r34 at 8 threads beside a CI run: the kernel stopped the grade tile's activity bench build for want of memory (5.9 GB, 47 GB machine), so its power and IR checks errored; stopped after the tile's whole run and started again as r34 at 6 threads"
r34c,both,layout,e852435,8,,,,,,,,,,"make release-starts THREADS=4 and make RELEASE=2.2 layout THREADS=4 from a fresh clone, 11 min 38 s: final DEFs 022284a6, 36561ab2, d31679cf, 4e35abbb and 8fc6b082, equal to the eight-thread builds"
