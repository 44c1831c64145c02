# duncan-coal: warp memory coalescer

`wmc_top` is the warp memory coalescer of a GPU cluster on ASAP7. Eight SMs
send the 32 thread addresses of a warp in four beats; each of the eight
hardened tiles (`wmc_tile`) sorts a beat by line, merges equal lines and words,
folds the warp into at most two passes of 16 line requests with sector masks,
and scatters the returned 32-byte sectors back to the threads. The spine,
placed flat between the two rows of tiles, arbitrates the tiles' requests onto
the cluster cache's two request ports under credits, fans the replies out and
holds a register port on its own 200 MHz clock. All state is in flip-flops.
The core clock is 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

![Routed top: two rows of four tiles, the spine between them with the sensor keep-out at its west end, and the SM port-buffer strips along the north and south edges](doc/images/top_route.png)

**Status: release 2.0, signed off at both levels by the sign-off command,
with one own item open.** One `make signoff` from a fresh clone of commit
`2557f6f` (run r29 in `runs/`, 8 threads, 1 h 50 min, 9.0 GB at most) built
both levels from RTL to GDS and gave `wmc_tile` **SIGNOFF PASS** (27 checks)
and `wmc_top` **SIGNOFF PASS** (30 checks) in whole runs with `--record`.
Every own check passed: flat timing with every tile pin inside its budget,
scan shift through all 35 chains, the target check with the routed tile at
51.6 % of 52 +-2 %, the abstract's sensor opening, the four-state runs, the
flat IR at 1.25 times the power-virus load both composed and analysed as one
grid, the stand-alone hand-off constraints, which give all 24 worst slacks
of the sign-off, and the probes (17 of 17). The run exited 0.
`signoff run --release` on that build gave SIGNOFF PASS at both levels
(tile 28 checks, top 31) with nothing open in them, and `make handoff`
exited 0, so release 2.0 is commit `2557f6f`. Its layouts equal byte for
byte those of commit `ff5c2e3` (run r28), which first carried release 2.0.
`2557f6f` moves the hand-off timing sessions from the router's timer to
OpenROAD, mends two probes and two report scripts, and changes no RTL,
constraint, layout script or sign-off configuration. The figures below come
from r28 and were reproduced by r29. The open item is a margin: the tile
pins' hold budgets keep 4.0 ps (replies) and 9.6 ps (SM outputs) of their
10 ps margin in the release build, though every pin meets its budget
(`signoff/pending`; trials in run r30). The commits after `2557f6f` add the
run records, excerpts and documents, and take the hand-off power probe's
scopes from the probes recipe.

### What release 2.0 changes for chip integration

Release 2.0 is a derivative of release 1.1 on a smaller outline: the same
RTL, ports, clocks, modes, resets, port budgets of the top, grids and bump
array, with the tile outline that 52 % routed utilization gives once hold is
repaired at its causes (Specification, section 11.2; trial run r23).

| | Release 1.1 | Release 2.0 |
|---|---|---|
| Tile outline | 129.276 x 150.930 um, 19,512 um2 | 125.604 x 146.610 um, 18,415 um2 |
| Die outline | 550.638 x 362.880 um, 199,816 um2 | 535.950 x 354.240 um, 189,855 um2 |
| Channels between tiles | 9.83 um | 9.76 to 9.90 um |
| Sensor keep-out centre, from the die origin | (35.319, 181.440) um | (27.975, 177.120) um, 240 um west of the die centre in both |
| SM ports | | each keeps its edge; from the die centre they move -7.44 to +7.34 um in x and 4.32 um towards the centre in y |

The bump array is centred on the die in both releases, so a block placed with
its bump array on the chip's keeps its centre, and the SM ports of each tile
column close up by the tile's width ratio: an abutting SM takes the new pin
map (`doc/sm_pin_map.csv`, Integration Notes, section 4), not a shifted copy
of the old one. The abstract, the timing views, the netlists and every
hand-off file are new.

### Earlier releases

Release 1.1 is commit `cc75d6c` (run r21) and release 1.0 is commit
`cea019a` (run r16b). Each is rebuilt by `git checkout` of its commit and
`make signoff`, and each was signed against the limit files of its own
commit, since one locked limit file per level holds one outline. Its whole
sign-off runs still judge against those files, but `signoff lock` compares
them with today's lock, which holds the release 2.0 area bands, and fails:
on a checkout of `cc75d6c` it reports `signoff/wmc_tile.limits.toml` and
`signoff/wmc_top.limits.toml` as changed (LOCK FAIL), while it passes on this
commit. Release 1.1 stays the release on the outline frozen at RTL freeze,
with its routed tile at 49.0 % against 52 +-2 %.

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it; r29 is of
commit `2557f6f`, r28 and r27 of `ff5c2e3` (the same layouts, so r28's
figures stand for the release build), r24 of `e12134c`. The bench figures
come from the sign-off command's bench check in r28, of the workload run
(`test=workload`) or the rates run (`test=rates`). One row is open, with its
row in `signoff/pending`.

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty, tile | 943 ps | setup +1.7 ps, extracted, clocks propagated | r28 | met |
| Core clock at SS, top with tiles by their views | 943 ps | setup +35.3 ps | r28 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | tile +3.0 ps, top +3.5 ps (at FF) | r28 | met |
| Flat timing across the hierarchy, SS and FF, both modes | 0 ps | setup +12.8 ps, hold +3.1 ps | flat timing in r28 | met |
| Tile pins within the tile's port budgets, flat | every pin | every pin; least margin 36.6 ps setup, 4.0 ps hold | flat timing in r28 | met |
| Margins of the tile pins' budgets over the top builds | 35 ps setup, 10 ps hold | setup 36.6 ps; hold 4.0 ps (replies) and 9.6 ps (SM outputs) in the release build | r24, r28 | hold missed, pending |
| Hold buffers in the block | at most 30,000 | 8,396 (8 x 855 + 1,556) | hold-classes on r28 | met |
| Hand-off constraints against sign-off | 1 ps | 24 of 24 worst slacks equal to the sign-off's (0.000 ps) | r29 | met |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | bench in r28, test=workload | met |
| First-line latency | at most 16 cycles | 13 | bench in r28, test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | bench in r28, test=workload | met |
| Lone tile, four-sector warps | at most 11 cycles | 10.5 | bench in r28, test=rates | met |
| Transpose read | 16 return cycles | 16 | bench in r28, test=rates | met |
| Coverage of lines and branches | 90 % | top 99.8 % and 99.7 %, tile 99.7 % and 99.5 % | r28 | met |
| Mutants caught | 85 % | tile 96.7 %, top 96.7 % | r28 | met, survivors listed below |
| SLVT share | at most 32 % | 3.7 % of all logic cells | check_targets in r28 | met |
| Tile utilization, routed | 52 +-2 % | 51.6 % | check_targets in r28 | met |
| Tile outline, release 2.0 | 18,050 to 18,770 um2, and 2,286 sites by 535 rows exactly | 125.604 x 146.610 um, 18,415 um2 | r28, floorplan check | met |
| Die outline, about 3:2 | 186,400 to 193,200 um2, and the outline exactly | 535.950 x 354.240 um (1.51), 189,855 um2 | r28, floorplan check | met |
| Channels between tiles | at most 10 um | 9.76 to 9.90 um | check_targets in r28 | met |
| Keep-out, cells and M1 to M9 | 20 x 20 um | free at (17.975, 167.12) to (37.975, 187.12) um, M8 and M9 cut, open in the abstract | r28, check_abstract | met |
| Port buffers on every switching port | all ports | 0 ports without one | r28 | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean (DRC on sampled windows, see below) | r28 | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.29 %, VSS 0.26 % at 14.8 mW | r28 | met |
| Static IR, top at the power virus | 1.6 % | VDD 0.82 %, VSS 0.77 % at 139.1 mW | r28 | met |
| Static IR, flat, 1.25 x power virus | 3 % a rail | one grid VDD 1.26 %, VSS 1.04 %; composed VDD 1.29 %, VSS 1.29 % | flat IR steps in r28 | met |
| Tile size | about 24,000 cells | 49,723 synthesized | r28 | above the estimate, within the size bar |

## Known weaknesses

- Surviving mutants that the bench cannot kill, each argued equivalent at
  sort width 8 or at the block's ports: a compare lane beyond the step count
  (`wmc_merge_compare.sv:47`, only unallocated lanes), the idle value of a
  tile's issue fields (`wmc_issue_queue.sv:357`, never taken by the spine),
  the half-step flag and `keep_q` of the beat sequencing
  (`wmc_tile_input.sv:87` and `:97`, used only at sort width 4).
- The sign-off DRC runs on a sample of windows of each die. With further
  seeds on the release 2.0 databases, 170 of the tile's 195 windows and
  873 of the top's 1,944 have been checked, none with a judged marker
  (runs r27 and r29); the rest is not checked.
- The tile pins' hold budgets keep their 10 ps margin over the four builds
  they were taken from, but not over the release build: the replies keep
  4.0 ps and the SM outputs 9.6 ps (run r28, section 5). The top repairs hold
  at a tile pin against the tile's own need behind it, not against the
  budget, and its check credits the clock path that the spine's reply
  registers share with the tiles (10.3 ps at FF), which the budget does not
  count. Every pin meets its budget in flat timing. Of five trials (run r30),
  the best keeps every hold margin at 11.0 ps or more on the release tile
  but leaves `sm_req_valid` 31.6 ps of its 35 ps setup margin, and had no
  sign-off run; the item stands in `signoff/pending`.
- The hand-off timing sessions run in OpenROAD with the clock gates' enable
  condition lifted from a run-time copy of the sequential libraries. With
  the kit's libraries as they are, OpenROAD leaves every register behind a
  clock gate untimed in the `shift` mode, and the router's timer reads one
  reply input's AO32 arc 11.4 ps short (Integration Notes, section 6).
- Two clean builds of the release commit gave the same layout byte for byte,
  but build D of run r24, made step by step in a working tree from a commit
  with the same flow, constraints and RTL, had another top placement and no
  delay cells at the tile clock pins; the cause was not traced.
- The tile's setup slack is +1.7 ps at SS. The tile grid that clears its
  hot spots (M5 and M6 straps at 5.4 um) costs 15.8 ps of it against the
  grid before the fixes on the same placement (run r26).
- Only the tile's slow view carries its port budgets. The fast view gives the
  tile's own hold arcs, so the top is repaired for hold against what the tile
  tolerates, and only flat timing holds it to the hold budgets.
- Hold slack is about 3 ps at sign-off, since the last repair stops at 3 ps on
  the flow's extraction. Read with the SPEF ahead of the SDC, the tile's issue
  outputs show 0.81 ps at FF under that margin, because the SDC then picks
  its reference register on extracted clocks (run r25).
- The delay cells at the tile clock pins are chosen anew by every top build;
  in the release build each tile took one, and four tiles come up to 1.1 ps
  after the spine's mean at FF, which costs the replies' hold margin (above).
  The top's cache and scan inputs are repaired with a fixed 12 ps of hold
  beyond their budget; the gap that it covers measured 9.10 ps on build D and
  1.63 ps on the release build (runs r25 and r28), so most of it is not used
  in the release build, whose cache reply inputs hold 1,211 hold buffers.
- The flat IR as one grid reads up to 7.03 mV less than the composed figure
  in the tiles and up to 3.66 mV more at the spine's east edge (run r28), and
  the router's solver and OpenROAD's read the same flat grid up to 1.4 mV
  apart on release 1.1 (run r22).
- `SORT_WIDTH` 4 is accepted by the RTL and its unit benches, but not built.
- The tile's 24,000-cell estimate was missed by a factor of two; the outline
  follows the real area.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), the sign-off command `signoff` (it is the project's sign-off; only SIGNOFF PASS is signed off), Verilator,
OpenROAD for pictures, matplotlib for the IR maps (`python3 -m pip install matplotlib`),
and the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if results should survive
a clean clone.

| Command | What it does |
|---|---|
| `make` | both levels to routed databases and GDS, with the views, and the hand-off folder, which needs the runs of `make signoff` |
| `make unit` | unit benches of the sort and merge front, the tile and the spine |
| `make bench` | the twelve runs of the top-level testbench in Verilator |
| `make model-test` | tests of the Python reference model |
| `make model` | the Murphi models of the protocol (outside CI; needs rumur) |
| `make wmc_tile-check` | the placed tile against its floorplan and scan targets |
| `make scan-links` | hold at every tile scan input, flat against alone and estimate against extraction (run r17) |
| `make clock-window` | each tile's mean register clock arrival against the spine's, flat on extraction at SS and FF (run r25) |
| `make port-hold-gap` | hold slack at FF from the top's cache and scan inputs, the top alone minus flat, against the top's port hold allowance (run r25) |
| `make routed-hold` | worst hold slack at FF and the endpoints under the 3 ps repair margin of each level alone on the flow's extraction (run r25) |
| `make flat-ir-grid` | the static IR of the block as one grid at 1.25 times the power-virus load, with its maps and the composed figure beside it, after the whole sign-off runs (runs r22 and r28; a step of `make signoff`) |
| `make signoff` | both levels to GDS, the whole sign-off run of each with `--record`, the project's own checks, the stand-alone hand-off constraints against the sign-off, and the probes, every step run even after a failure and one verdict line for each at the end |
| `make own-checks` | flat timing, scan shift of both levels, the target check, the abstract check and the four-state runs, each a target of its own (`own-NAME`), with one verdict line for each |
| `make probes` | each own check on a bad input, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and a stand-alone SDC for every mode and corner of both levels, the power-virus SAIF and the timing reports in `build/handoff/`, after `make signoff`, failing when a worst slack differs from its sign-off runs by more than 1 ps or a level's power from its SAIF differs from the sign-off's by more than 5 % |
| `make handoff-power` | that power comparison alone, on `build/handoff/` as it stands |
| `make handoff-timing` | the same without the SAIF and the flat timing |
| `make ir-before` | each level's grid before its IR fixes on the signed-off placement, with its power, IR and the composed flat IR (run r26 on release 2.0) |
| `make ir-before-timing` | setup and hold of both layouts before the IR fixes, against the signed-off runs (run r26) |
| `make hold-classes` | the hold buffers of both routed levels by class, with their slack before repair (runs r14, r21 and r28) |
| `make pictures` | the routed top and the IR maps of the tile and the flat block, before and after the fixes, in `doc/images/`; the before maps need `make ir-before` |
| `bash .ci/run` | the CI run; it ends with a line `ci: N passed, M failed` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `tests/` | unit benches, simulation models of two kit cells, bad inputs of the own checks (`tests/cases/`) |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout stages of each level, OpenROAD commands |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | the project's own checks, hand-off parasitics and stand-alone constraints, GDS merge, pictures and report excerpts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
