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

**Status: release 2.1, signed off at both levels by the sign-off command,
with one own item open.** Release 2.1 is release 2.0 with a register map
change made by an ECO on release 2.0's routed top: REVISION at 0x03 reads
0x0201, and a write clears a counter. One `make signoff` from a fresh clone
of commit `52dfdc1` (run r31 in `runs/`, 8 threads, 2 h 18 min, 10.1 GB at
most) rebuilt release 2.0 with the same layouts as its release build, applied
the ECO (524 cells added, none of release 2.0's moved, resized or removed,
998 nets routed while the other 34,272 kept their wiring) and gave
`wmc_tile` **SIGNOFF PASS** (27 checks) and the ECO's configuration
`wmc_top_eco` **SIGNOFF PASS** (31 checks, its frozen check included) in
whole runs with `--record`. Every own check passed on release 2.1: flat
timing with every tile pin inside its budget, scan shift through all 35
chains, the target check, the abstract's sensor opening, the four-state runs
of the patched RTL, the flat IR composed and as one grid, the stand-alone
hand-off constraints, and the probes (19 of 19). The run exited 0.
`signoff run --release` gave SIGNOFF PASS for the tile (28 checks) and the
ECO's top (32 checks), and `make handoff` exited 0 (the stand-alone constraints give all 24 worst
slacks, and each level's SAIF power lies within 0.22 % of the sign-off's), so
release 2.1 is commit
`52dfdc1`. The commits after it add the run record, excerpts and documents,
the tools' steps table and the release comparison's ECO columns, and change
no RTL, patch, constraint, layout script or sign-off configuration.
The ECO gives back no setup or hold at SS or TT at either level, and 0.3 ps
of the top's 226.9 ps setup slack at FF (run r31,
section 5). The open item is release 2.0's margin: the tile pins' reply
inputs keep 4.0 ps of their 10 ps hold margin, though every pin meets its
budget (`signoff/pending`).

### Release 2.2, the 1.12 GHz grade: in closure, not signed

Release 2.2 is release 2.1's RTL built again from synthesis at 892 ps at SS,
pin-compatible with release 2.1 (Specification, section 16; run r32).
`make RELEASE=2.2 signoff` builds releases 2.0 and 2.1's ECO first, holds
their final DEFs to their sums, and then builds and signs the grade's two
levels with `signoff/wmc_tile_g112.toml` and `signoff/wmc_top_g112.toml`.
Until the grade has passed one clean `make RELEASE=2.2 signoff` and its
release runs, `make signoff` signs release 2.1, and this README's targets
table gives release 2.1's figures.

What stands (run r32): one clean `make RELEASE=2.2 signoff` of commit
`369b5dc` rebuilt releases 2.0 and 2.1 with their sums and gave the grade's
tile SIGNOFF PASS (28 checks); its top, whose layout equalled a dev build's
byte for byte, failed the slew limit on the core reset's scan bypass net in
that dev build's whole run, and the clean run was stopped. A second clean
run, of commit `f89aaac`, found one tile hold miss of 2.3 ps at a scan input
and was stopped too. Both are mended. On the last build (build 12, commit `2691814`), the
tile passes the sign-off's slack and electrical checks (setup +4.5 ps, hold
+4.1 ps), the top's frozen pins, electrical and slack checks passed on build
9 with the same top settings, and flat timing passes with every tile pin
inside its budget: least margins 39.0 ps setup and 12.4 ps hold (the replies,
which kept 12.4 to 24.8 ps over builds 9 to 12), the reply inputs with no hold delay in
the tile. Open: the clean `make RELEASE=2.2 signoff` of one commit that
exits 0, the release runs and `make handoff` of the grade, the table against
release 2.1, the grade's IR maps and DRC draws on its GDS.

For chip integration the grade is a faster part on 2.1's pins, pin order,
outline, bump array and abstract outline, with every view new; for
software nothing changes, and REVISION still reads 0x0201 (Integration
Notes, section 1).

### What release 2.1 changes

For software, the register map (Interface, section 9.2): REVISION at 0x03
reads 0x00000201 where release 2.0 reads 0, and a write of any value to a
counter (0x10 to 0x1D) clears it, where release 2.0 ignores it. At the ports
an event more than 8 core cycles before `reg_req` rises is cleared and one
after `reg_ack` rises is counted. For chip integration, the outline, pins,
pin order, bump array, grid and tile are release 2.0's, and the top's views
(GDS, LEF, Liberty, netlist, SPEF, SDC) are made again and replace release
2.0's (Integration Notes, section 1).

Release 2.0 is the ECO's start. Its RTL, bench, constraints and scripts stay
in the tree as they were, and `make RELEASE=2.0 signoff` rebuilds and signs
it alone; the ECO's sources are patches in `eco/` that make applies to a
copy (Specification, section 15). Release 2.0 was first signed as commit
`2557f6f` (run r29).

### What release 2.0 changed for chip integration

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

Release 2.0 is commit `2557f6f` (run r29), release 1.1 is commit `cc75d6c`
(run r21) and release 1.0 is commit `cea019a` (run r16b). On this commit
`make RELEASE=2.0 signoff` builds and signs release 2.0 alone; it was not run
whole, but run r31's `make signoff` rebuilt release 2.0's layouts byte for
byte on the way to the ECO.
Each release is also rebuilt by `git checkout` of its commit and `make
signoff`, and each was signed against the limit files of its own commit,
since one locked limit file per level holds one outline. Its whole sign-off
runs still judge against those files, but `signoff lock` compares them with
today's lock, which holds release 2.0's outline as narrow area goals: on a
checkout of `cc75d6c` it reports `signoff/wmc_tile.limits.toml` and
`signoff/wmc_top.limits.toml` as changed (LOCK FAIL), and the files of
`2557f6f` differ from today's in the same area goals, while the lock passes on
this commit. Release 1.1 stays the release on
the outline frozen at RTL freeze,
with its routed tile at 49.0 % against 52 +-2 %.

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it; r31 is of
commit `52dfdc1` (release 2.1), r29 of `2557f6f` and r28 of `ff5c2e3`
(release 2.0, the same layouts), r24 of `e12134c`. The tile is release
2.0's in release 2.1, so its layout figures of r28 hold for both; r31's whole
run of the tile gave them again. The bench figures come from the sign-off
command's bench check of the ECO's configuration in r31, of the workload run
(`test=workload`) or the rates run (`test=rates`). One row is open, with its
row in `signoff/pending`.

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty, tile | 943 ps | setup +1.7 ps, extracted, clocks propagated | r31 (as r28) | met |
| Core clock at SS, top with tiles by their views | 943 ps | setup +35.3 ps (release 2.0 +35.3 ps) | r31 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | tile +3.0 ps, top +3.5 ps (at FF) | r31 | met |
| Flat timing across the hierarchy, SS and FF, both modes | 0 ps | setup +12.8 ps, hold +3.1 ps | flat timing in r31 | met |
| Tile pins within the tile's port budgets, flat | every pin | every pin; least margin 37.7 ps setup, 4.0 ps hold | flat timing in r31 | met |
| Margins of the tile pins' budgets over the top builds | 35 ps setup, 10 ps hold | setup 37.7 ps; hold 4.0 ps (replies) in release 2.1, SM outputs 12.5 ps (9.6 ps in 2.0) | r24, r28, r31 | hold missed, pending |
| Hold buffers in the block | at most 30,000 | 8,396 (8 x 855 + 1,556), as in release 2.0 | hold-classes on r31's layouts | met |
| Hand-off constraints against sign-off | 1 ps | 24 of 24 worst slacks equal to the sign-off's (0.000 ps) on the ECO's top | r31 | met |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | bench in r31, test=workload | met |
| First-line latency | at most 16 cycles | 13 | bench in r31, test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | bench in r31, test=workload | met |
| Lone tile, four-sector warps | at most 11 cycles | 10.5 | bench in r31, test=rates | met |
| Transpose read | 16 return cycles | 16 | bench in r31, test=rates | met |
| Coverage of lines and branches | 90 % | top (patched RTL) 99.8 % and 99.7 %, tile 99.7 % and 99.5 % | r31 | met |
| Mutants caught | 85 % | tile 96.7 %, top (patched RTL) 96.7 % | r31 | met, survivors listed below |
| SLVT share | at most 32 % | 3.7 % of all logic cells | check_targets in r28 | met |
| Tile utilization, routed | 52 +-2 % | 51.6 % | check_targets in r28 | met |
| Tile outline, release 2.0 | 18,380 to 18,450 um2, and 2,286 sites by 535 rows exactly | 125.604 x 146.610 um, 18,415 um2 | r31, floorplan check | met |
| Die outline, about 3:2 | 189,500 to 190,200 um2, and the outline exactly | 535.950 x 354.240 um (1.51), 189,855 um2 | r31, floorplan check | met |
| Channels between tiles | at most 10 um | 9.76 to 9.90 um | check_targets in r28 | met |
| Keep-out, cells and M1 to M9 | 20 x 20 um | free at (17.975, 167.12) to (37.975, 187.12) um, M8 and M9 cut, open in the abstract | r28, check_abstract | met |
| Port buffers on every switching port | all ports | 0 ports without one | r28 | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean (DRC on sampled windows, see below); the ECO's routing 0 | r28, r31 | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.29 %, VSS 0.26 % at 14.8 mW | r28 | met |
| Static IR, top at the power virus | 1.6 % | VDD 0.82 %, VSS 0.77 % at 139.1 mW | r31 | met |
| Static IR, flat, 1.25 x power virus | 3 % a rail | one grid VDD 1.26 %, VSS 1.04 %; composed VDD 1.29 %, VSS 1.29 %, as in release 2.0 | flat IR steps in r31 | met |
| Tile size | about 24,000 cells | 49,723 synthesized | r28 | above the estimate, within the size bar |
| ECO of release 2.1: only the patch's cells and nets | 524 cells, 998 nets, no start cell moved, resized or removed | 524 added, 0 moved, resized or removed, 998 nets rerouted; 34,272 untouched nets with 2.0's wiring | r31, frozen check and goals | met |

## Known weaknesses

- Surviving mutants that the bench cannot kill, each argued equivalent at
  sort width 8 or at the block's ports: a compare lane beyond the step count
  (`wmc_merge_compare.sv:47`, only unallocated lanes), the idle value of a
  tile's issue fields (`wmc_issue_queue.sv:357`, never taken by the spine),
  the half-step flag and `keep_q` of the beat sequencing
  (`wmc_tile_input.sv:87` and `:97`, used only at sort width 4).
- The sign-off DRC runs on a sample of windows of each die. With further
  seeds, 182 of the tile's 195 windows (the tile is release 2.0's) and 596 of
  the release 2.1 top's 1,944 have been checked, none with a judged marker
  (runs r27, r29 and r31); the rest is not checked, and the tile's last 13
  windows lie at its edges and corners, which the draws rarely reach.
- The tile pins' hold budgets keep their 10 ps margin over the four builds
  they were taken from, but not over the release builds: the replies keep
  4.0 ps in releases 2.0 and 2.1, and the SM outputs 9.6 ps in release 2.0
  and 12.5 ps in 2.1 (runs r28 and r31). The top repairs hold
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
- The ECO's taps on the held address flops cost the register read path
  16.9 ps at SS (64.9 to 48.0 ps), and the clear gates cost the counters
  33 ps (91.0 to 58.0 ps); both stay above the top's worst path (35.3 ps).
  Timing repair after the ECO is not scripted: a miss at either corner stops
  the ECO instead.
- The ECO's check of pin access under the held wiring (two free M2 tracks a
  pin) was tuned on this patch, and its legalization moved new cells up to
  10.5 um from their start places, since the fence has few free sites.
- The new register tests run inside the bench's `registers` run, since the
  sign-off's bench takes twelve runs at most and another bench counts for
  nothing at a release. The twelve runs take 41.9 s on the patched RTL (40.1 s
  on release 2.0's) against the sign-off's advice of 40 s. The sign-off's
  mutant draw holds one mutant in the new logic (the clear condition); the
  clear decode and the REVISION leg are covered by faults planted by hand in
  the bench's and the spine unit bench's runs (run r31, section 2).
- On release 2.1 the SM outputs' least hold margin is 12.5 ps, 2.9 ps more
  than on release 2.0 at the same pin (`u_tile_1/sm_rsp_data[169]`); the cause
  was not traced.
- The floorplan check of the top reads a routed DEF's relative wire
  coordinates as points and reports false keep-out faults on it; it is meant
  for the placed DEF, and its probe still fails on the moved outline.
- The grade's top layout depends on the thread count: builds of the same
  commit at 3 and 12 threads gave other final DEFs than at 8, while the tile
  came out the same at 8 and 12 (run r32). The release sums and clean runs
  use 8 threads.
- The grade's tile pins move in their hold margins by up to 14 ps between top
  builds with the same clock tree stage, through the tiles' clock arrivals at
  FF; the budgets of Specification 16.2 keep 10 ps over builds 6, 9 and 11,
  not over every possible build.
- Trial T5's 6.6 ps setup loss at `sm_req_valid` on release 2.0 was not
  traced; in the grade its part at the SM output ports places no buffer.
- `SORT_WIDTH` 4 is accepted by the RTL and its unit benches, but not built.
- The tile's 24,000-cell estimate was missed by a factor of two; the outline
  follows the real area.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), the sign-off command `signoff` (it is the project's sign-off; only SIGNOFF PASS is signed off), Verilator,
OpenROAD for pictures, matplotlib for the IR maps and pytest for the reference
model's tests (`python3 -m pip install matplotlib pytest`; `make prerequisites`
asks for both), and the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`.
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
| `make signoff` | its prerequisites first, then release 2.0's levels to GDS, the ECO of release 2.1 on the top, the whole sign-off run of the tile and of the ECO's top with `--record`, the project's own checks on the ECO's top, the stand-alone hand-off constraints against the sign-off, and the probes, every step run even after a failure and one verdict line for each at the end |
| `make RELEASE=2.2 signoff` | release 2.0 and the ECO of release 2.1 to their final DEFs, held to their sums, then both levels of the 1.12 GHz grade from synthesis in `build/wmc_tile_g112/` and `build/wmc_top_g112/`, signed by `signoff/wmc_tile_g112.toml` and `signoff/wmc_top_g112.toml`, with every step of `make signoff` reading the grade |
| `make RELEASE=2.1 signoff` | release 2.1 as above |
| `make RELEASE=2.0 signoff` | the same for release 2.0 alone: its top is signed by `signoff/wmc_top.toml` and every step reads it |
| `make release-starts`, `make release-sums` | release 2.0 and 2.1's final DEFs built in a make of their own and held to 022284a6, 36561ab2 and d31679cf (every layout of 2.0, 2.1 and 2.2 ends with the sums) |
| `make prerequisites` | the commands and Python modules that `make signoff` calls, each missing one named |
| `make eco` | the ECO of release 2.1 on release 2.0's routed top (`build/wmc_top_eco/`): start check, netlist patch written again and compared, patched RTL synthesized, layout, frozen comparison, GDS and views |
| `make eco-sources` | the patched copy of the sources in `build/eco/src/` (RTL, bench, unit benches, model) |
| `make eco-unit`, `make eco-model-test`, `make eco-function` | the unit benches, the reference model's tests and the sign-off's function checks of the patched copy |
| `make eco-frozen` | release 2.0's top against the ECO's: cells added, removed, moved and resized, and the wiring of every net that the patch left alone |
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
| `rtl/` | SystemVerilog RTL of release 2.0, one module per file |
| `eco/` | release 2.1: RTL, bench, unit bench and model patches, the netlist patch with its generator, and the ECO's layout scripts and make rules |
| `tb/` | top-level testbench |
| `tests/` | unit benches, simulation models of two kit cells, bad inputs of the own checks (`tests/cases/`) |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`), the 1.12 GHz grade's with `_g112` |
| `designs/` | design files of the tile and of the grade's levels |
| `flow/` | layout stages of each level, OpenROAD commands, the grade's settings (`settings_g112.tcl`) and the release selection (`release.mk`) |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | the project's own checks, hand-off parasitics and stand-alone constraints, GDS merge, pictures and report excerpts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
