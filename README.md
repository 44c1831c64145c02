# duncan-coal: warp memory coalescer

`wmc_top` is the warp memory coalescer of a GPU cluster on ASAP7. Eight SMs
send the 32 thread addresses of a warp in four beats; each of the eight
hardened tiles (`wmc_tile`) sorts a beat by line, merges equal lines and words,
folds the warp into at most two passes of 16 line requests with sector masks,
and scatters the returned 32-byte sectors back to the threads. The spine,
placed flat between the two rows of tiles, arbitrates the tiles' requests onto
the cluster cache's two request ports under credits, fans the replies out and
holds a register port on its own 200 MHz clock. All state is in flip-flops.
The core clock is 1.12 GHz (892 ps) at SS, 0.63 V, 100 C in release 2.2,
the speed grade, and 1.06 GHz (943 ps) in releases 2.0 and 2.1.

![Routed top: two rows of four tiles, the spine between them with the sensor keep-out at its west end, and the SM port-buffer strips along the north and south edges](doc/images/top_route_g112.png)

**Status: release 2.2, the 1.12 GHz grade of release 2.1, signed off at
both levels by the sign-off command.** Release 2.2 is release 2.1's RTL built
again from synthesis at 892 ps at SS, pin-compatible with release 2.1
(Specification, section 16). One `make RELEASE=2.2 signoff` from a fresh
clone of commit `ac7afc8` (run r33 in `runs/`, 8 threads, 1 h 59 min,
10.5 GB at most) rebuilt releases 2.0 and 2.1 with their sums, built both
levels of the grade from synthesis, and gave `wmc_tile_g112` **SIGNOFF
PASS** (28 checks) and `wmc_top_g112` **SIGNOFF PASS** (31 checks, its
frozen ports, pins, pin order and outline against release 2.1 included) in
whole runs with `--record`. Every own check passed on release 2.2: flat
timing with every tile pin inside its budget (least margins 38.5 ps of setup
and 13.5 ps of hold), scan shift through all 35 chains, the target check, the
abstract's sensor opening, the four-state runs, the flat IR composed and as
one grid, the stand-alone hand-off constraints, and the probes (20 of 20).
The run exited 0. `signoff run --release` gave SIGNOFF PASS for the tile (29
checks) and the top (32 checks), and `make RELEASE=2.2 handoff`
exited 0 (the stand-alone constraints give all 24 worst slacks within
0.001 ps, and each level's SAIF power lies within 0.29 % of the sign-off's),
so release 2.2 is commit `ac7afc8`. The commits after it add documents, the
run record, excerpts and pictures, give a grade's pictures its suffix and
make release 2.2 make's default, install the pinned Python modules in make,
and change no RTL, bench, constraint, layout script or sign-off
configuration. `make signoff` signs release 2.2 and, beside its steps, signs
the tile, release 2.0's top and release 2.1's ECO top again in whole runs,
so all five configurations whose figures `runs/signoff.csv` keeps; `make
RELEASE=2.1 signoff` signs release 2.1 with its own checks. One `make
signoff THREADS=6` from a fresh clone of commit `80771dd` on a machine whose
Python had neither matplotlib, Pillow nor pytest (run r34, 2 h 54 min, 9.5 GB
at most) installed the modules, built the same layouts as run r33, gave
SIGNOFF PASS for `wmc_tile_g112`, `wmc_top_g112`, `wmc_tile`, `wmc_top` and
`wmc_top_eco` with every own check passing, left `runs/signoff.csv` as it
was, and exited 0. Each of its two lines of steps takes `THREADS` threads;
at eight threads beside a CI run the machine's 47 GB ran out (run r34,
section 2).

Against release 2.1 (run r33, section 3), release 2.2 keeps the outline,
pins, pin order, bump array, grids and abstract outline; it costs 11 % more
power at the power virus (the tile 16.41 against 14.78 mW, the block 153.1
against 139.1 mW, 5.7 % of it the clock), 2.4 times the tile's leakage (11.4 %
SLVT cells against 3.7 %) and 13,002 hold buffers against 8,396. Setup at SS
is +4.5 ps at the tile and +27.0 ps at the top, hold +4.1 and +4.0 ps at FF.
No own item of release 2.2 is open; release 2.1's tile-pin hold margin stays
open for release 2.1 in `signoff/pending`, and release 2.2 meets it (the
replies keep 13.5 ps of their 10 ps margin).

### What release 2.2 changes

For chip integration release 2.2 is a faster part on release 2.1's pins, pin
order, outline, bump array and abstract outline, with every view of both
levels new (GDS, LEF obstructions, Liberty, netlists, SPEF, SDC, SAIF); a
release 2.1 view must not be mixed with a release 2.2 one. The top's port
budgets, the register clock and scan shift are unchanged. For software
nothing changes, and REVISION still reads 0x0201 (Integration Notes,
section 1). The power rises with the clock (Integration Notes, section 7).

### Release 2.1

Release 2.1 is release 2.0 with a register map
change made by an ECO on release 2.0's routed top: REVISION at 0x03 reads
0x0201, and a write clears a counter. One `make signoff` from a fresh clone
of commit `52dfdc1`, whose default release was 2.1 (run r31 in `runs/`, 8 threads, 2 h 18 min, 10.1 GB at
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

Release 2.1 is commit `52dfdc1` (run r31), release 2.0 is commit `2557f6f`
(run r29), release 1.1 is commit `cc75d6c` (run r21) and release 1.0 is
commit `cea019a` (run r16b). On this commit `make RELEASE=2.1 signoff` and
`make RELEASE=2.0 signoff` build and sign those releases alone; they were not
run whole on it, but run r33's `make RELEASE=2.2 signoff` rebuilt releases
2.0 and 2.1's layouts byte for byte on the way to the grade.
Each release is also rebuilt by `git checkout` of its commit and `make
signoff`, and each was signed against the limit files of its own commit,
since one locked limit file per level holds one outline. Its whole sign-off
runs still judge against those files, but `signoff lock` compares them with
today's lock, which holds release 2.0's outline as narrow area goals: on a
checkout of `cc75d6c` it reports `signoff/wmc_tile.limits.toml` and
`signoff/wmc_top.limits.toml` as changed (LOCK FAIL), and the files of
`2557f6f` differ from today's in the same area goals. The lock also holds
the grade's limit files and the bench package with the register reset minimum
of 5 cycles, which `52dfdc1` and earlier commits lack or hold at 4 cycles, so
`signoff lock` fails on them too; it passes on this commit. Release 1.1 stays the release on
the outline frozen at RTL freeze,
with its routed tile at 49.0 % against 52 +-2 %.

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it. The figures are
those of release 2.2 (run r33, the clean `make RELEASE=2.2 signoff` of
commit `ac7afc8`) but where a row names release 2.1 (run r31 of `52dfdc1`;
the figures of releases 2.0 and 2.1 stand in their run records and in
section 3 of record r33). The bench figures come from the sign-off command's
bench check of `wmc_top_g112` in r33, of the workload run (`test=workload`)
or the rates run (`test=rates`). One row of release 2.1 is open, with its row
in `signoff/pending`.

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty, tile | 892 ps (release 2.2) | setup +4.5 ps, extracted, clocks propagated | r33 | met |
| Core clock at SS, top with tiles by their views | 892 ps | setup +27.0 ps | r33 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | tile +4.1 ps, top +4.0 ps (at FF) | r33 | met |
| Flat timing across the hierarchy, SS and FF, both modes | 0 ps | setup +14.6 ps, hold +4.2 ps | flat timing in r33 | met |
| Tile pins within the tile's port budgets, flat | every pin | every pin; least margin 38.5 ps setup, 13.5 ps hold | flat timing in r33 | met |
| Margins of the tile pins' budgets over the top builds | 35 ps setup, 10 ps hold | release 2.2: setup 38.5 ps, hold 13.5 ps (replies; 12.4 to 24.8 ps over builds 9 to 12 of r32) | r32, r33 | met |
| The same, release 2.1 | 35 ps setup, 10 ps hold | setup 37.7 ps; hold 4.0 ps (replies), SM outputs 12.5 ps (9.6 ps in 2.0) | r24, r28, r31 | hold missed, pending |
| Hold buffers in the block | at most 30,000 | 13,002 (8 x 1,334 + 2,330); release 2.1 8,396 | hold-classes on r33's layouts | met |
| Hand-off constraints against sign-off | 1 ps | 24 of 24 worst slacks within 0.001 ps of the sign-off's | r33 | met |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | bench in r33, test=workload | met |
| First-line latency | at most 16 cycles | 13 | bench in r33, test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | bench in r33, test=workload | met |
| Lone tile, four-sector warps | at most 11 cycles | 10.5 | bench in r33, test=rates | met |
| Transpose read | 16 return cycles | 16 | bench in r33, test=rates | met |
| Coverage of lines and branches | 90 % | top (patched RTL) 99.8 % and 99.7 %, tile 99.7 % and 99.5 % | r33 | met |
| Mutants caught | 85 % | tile 96.7 %, top (patched RTL) 96.7 % | r33 | met, survivors listed below |
| SLVT share | at most 32 % | 11.6 % of all logic cells (tile 11.4 %, top 15.9 %) | check_targets in r33 | met |
| Tile utilization, routed | 52 +-2 % | 52.1 % | check_targets in r33 | met |
| Tile outline, release 2.0 | 18,380 to 18,450 um2, and 2,286 sites by 535 rows exactly | 125.604 x 146.610 um, 18,415 um2 | r33, floorplan check | met |
| Die outline, about 3:2 | 189,500 to 190,200 um2, and the outline exactly | 535.950 x 354.240 um (1.51), 189,855 um2 | r33, floorplan check | met |
| Release 2.1's ports, pins, pin order and outline | unchanged | unchanged | r33, frozen check of the top | met |
| Channels between tiles | at most 10 um | 9.76 to 9.90 um | check_targets in r33 | met |
| Keep-out, cells and M1 to M9 | 20 x 20 um | free at (17.975, 167.12) to (37.975, 187.12) um, M8 and M9 cut, open in the abstract | r33, check_abstract | met |
| Port buffers on every switching port | all ports | 0 ports without one | r33, electrical check | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean (DRC on sampled windows, see below) | r33 | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.37 %, VSS 0.29 % at 16.4 mW | r33 | met |
| Static IR, top at the power virus | 1.6 % | VDD 0.82 %, VSS 0.86 % at 153.1 mW | r33 | met |
| Static IR, flat, 1.25 x power virus | 3 % a rail | one grid VDD 1.14 %, VSS 1.09 %; composed VDD 1.49 %, VSS 1.44 % | flat IR steps in r33 | met |
| Tile size | about 24,000 cells | 49,803 synthesized | r33 | above the estimate, within the size bar |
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
  windows lie at its edges and corners, which the draws rarely reach. On
  release 2.2's GDS the whole run, the release run and further draws reach
  177 of the tile's 195 windows (18 draws) and 741 of the top's 1,944 (two
  draws), none with a judged marker; the tile's 18 unchecked windows lie
  mostly at its edges (run r33, section 6).
- In releases 2.0 and 2.1 the tile pins' hold budgets keep their 10 ps
  margin over the four builds they were taken from, but not over the
  release builds: the replies keep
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
- The release 2.1 tile's setup slack is +1.7 ps at SS (release 2.2's
  +4.5 ps at 892 ps). The tile grid that clears its
  hot spots (M5 and M6 straps at 5.4 um) costs 15.8 ps of it against the
  grid before the fixes on the same placement (run r26).
- Only the tile's slow view carries its port budgets. The fast view gives the
  tile's own hold arcs, so the top is repaired for hold against what the tile
  tolerates, and only flat timing holds it to the hold budgets. In release
  2.2 the fast view asks the reply pins for their budget and 24 ps, and the
  issue, event and busy pins for theirs and 12 ps (Specification, section
  16.2), but not the other pins.
- Hold slack is about 3 ps at sign-off (4.1 ps at the tile and 4.0 ps at
  the top in release 2.2), since the last repair stops at 3 ps on
  the flow's extraction. Read with the SPEF ahead of the SDC, the tile's issue
  outputs show 0.81 ps at FF under that margin, because the SDC then picks
  its reference register on extracted clocks (run r25).
- The delay cells at the tile clock pins are chosen anew by every top build;
  in release 2.1's build each tile took one, and four tiles come up to 1.1 ps
  after the spine's mean at FF, which costs the replies' hold margin (above).
  The top's cache and scan inputs are repaired with a fixed 12 ps of hold
  beyond their budget; the gap that it covers measured 9.10 ps on build D and
  1.63 ps on the release build (runs r25 and r28), so most of it is not used
  in the release build, whose cache reply inputs hold 1,211 hold buffers.
  In release 2.2 each tile took one as well, every tile's mean comes 9.5 to
  14.3 ps before the spine's at FF, and the cache inputs, repaired with
  24 ps beyond their budget, hold 1,419 of the top's 2,330 hold buffers
  (run r33).
- Release 2.2 costs hold buffers and leakage: the tile holds 1,334 hold
  buffers against 855 in release 2.1, 492 of them on scan links from a QN
  to the next SI (70 in release 2.1), and its leakage is 2.4 times release
  2.1's with 11.4 % SLVT cells (run r33, section 3).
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
  use 8 threads. It also differed between machines: build 12's top at eight
  threads on an earlier machine was `46876914`, where the release run and a
  second build on this one gave `8fc6b082` (run r33); the cause was not
  traced, and release 2.2 is the layout that was signed off.
- The register reset minimum of 5 `reg_clk` cycles rests on the two wires of
  the register handshake keeping their one-period bound of the functional
  constraints (Specification, section 9.3); no sign-off check measures those
  two wires on their own.
- The grade's tile pins move in their hold margins by up to 14 ps between top
  builds with the same clock tree stage, through the tiles' clock arrivals at
  FF; the budgets of Specification 16.2 keep 10 ps over builds 6, 9 and 11
  and the release build (13.5 ps, run r33), not over every possible build.
- Trial T5's 6.6 ps setup loss at `sm_req_valid` on release 2.0 was not
  traced; in the grade its part at the SM output ports places no buffer.
- `SORT_WIDTH` 4 is accepted by the RTL and its unit benches, but not built.
- The tile's 24,000-cell estimate was missed by a factor of two; the outline
  follows the real area.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), the sign-off command `signoff` (it is the project's sign-off; only SIGNOFF PASS is signed off), Verilator,
OpenROAD for pictures, Python 3.11 or later with its `venv` module, and the
ASAP7 platform under `/opt/orfs/flow/platforms/asap7`. The Python modules of
the project's scripts (NumPy, matplotlib and Pillow for the figures and IR
maps, pytest for the reference model's tests, and the modules they draw in)
are pinned in `requirements.txt`: `make python-modules` installs them with
pip into a virtual environment in `build/python`, which every make recipe
then finds first on its `PATH`, and `make signoff`, `make prerequisites`, the
model tests, the probes, the flat IR and the pictures call it first. The
first install needs the Python package index; a failed one names its step,
leaves no environment and fails the target.
Make `build/` a link to a folder outside the checkout if results should survive
a clean clone.

| Command | What it does |
|---|---|
| `make` | both levels of release 2.2 (after releases 2.0 and 2.1, which it starts from) to routed databases and GDS, with the views, and the hand-off folder, which needs the runs of `make signoff` |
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
| `make signoff` | release 2.2 (`RELEASE=2.2`, the default): its prerequisites first, then release 2.0 and the ECO of release 2.1 to their final DEFs, held to their sums, then both levels of the 1.12 GHz grade from synthesis in `build/wmc_tile_g112/` and `build/wmc_top_g112/`, the whole sign-off runs of both with `--record` (`signoff/wmc_tile_g112.toml`, `signoff/wmc_top_g112.toml`), the project's own checks, the flat IR, the stand-alone hand-off constraints against the sign-off, and the probes; beside these steps, in a second line of steps with its own `THREADS` and its output in `build/signoff/earlier_releases.log` (shown when it ends), release 2.0's levels and the ECO to GDS and views and the whole runs with `--record` of `signoff/wmc_tile.toml`, `signoff/wmc_top.toml` and `signoff/wmc_top_eco.toml`, so that every configuration whose figures `runs/signoff.csv` keeps is signed again; every step runs even after a failure, with one verdict line for each at the end |
| `make RELEASE=2.1 signoff` | release 2.1: release 2.0's levels to GDS, the ECO of release 2.1 on the top, and the same steps on the tile and the ECO's top (`signoff/wmc_tile.toml`, `signoff/wmc_top_eco.toml`) |
| `make RELEASE=2.0 signoff` | the same for release 2.0 alone: its top is signed by `signoff/wmc_top.toml` and every step reads it |
| `make release-starts`, `make release-sums` | release 2.0 and 2.1's final DEFs built in a make of their own and held to 022284a6, 36561ab2 and d31679cf (every layout of 2.0, 2.1 and 2.2 ends with the sums) |
| `make python-modules` | the Python modules of `requirements.txt` in `build/python`, installed again only when that file changes |
| `make prerequisites` | the pinned Python modules first, then the commands and Python modules that `make signoff` calls, each missing one named |
| `make RELEASE=2.1 eco` | the ECO of release 2.1 on release 2.0's routed top (`build/wmc_top_eco/`): start check, netlist patch written again and compared, patched RTL synthesized, layout, frozen comparison, GDS and views |
| `make eco-sources` | the patched copy of the sources in `build/eco/src/` (RTL, bench, unit benches, model) |
| `make eco-unit`, `make eco-model-test`, `make eco-function` | the unit benches, the reference model's tests and the sign-off's function checks of the patched copy |
| `make RELEASE=2.1 eco-frozen` | release 2.0's top against the ECO's: cells added, removed, moved and resized, and the wiring of every net that the patch left alone |
| `make own-checks` | flat timing, scan shift of both levels, the target check, the abstract check and the four-state runs, each a target of its own (`own-NAME`), with one verdict line for each |
| `make probes` | each own check on a bad input, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and a stand-alone SDC for every mode and corner of both levels, the power-virus SAIF and the timing reports in `build/handoff/`, after `make signoff`, failing when a worst slack differs from its sign-off runs by more than 1 ps or a level's power from its SAIF differs from the sign-off's by more than 5 % |
| `make handoff-power` | that power comparison alone, on `build/handoff/` as it stands |
| `make handoff-timing` | the same without the SAIF and the flat timing |
| `make ir-before` | each level's grid before its IR fixes on the signed-off placement, with its power, IR and the composed flat IR (run r26 on release 2.0, r33 on release 2.2) |
| `make ir-before-timing` | setup and hold of both layouts before the IR fixes, against the signed-off runs (run r26) |
| `make hold-classes` | the hold buffers of both routed levels by class, with their slack before repair (runs r14, r21, r28 and r33) |
| `make pictures` | the routed top and the IR maps of the tile and the flat block, before and after the fixes, in `doc/images/`, a grade's with its suffix (`_g112`); the before maps need `make ir-before` |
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
