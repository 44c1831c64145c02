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

**Status: signed off, release 1.0.** One `make signoff` from a clean clone of
commit `cea019a` (run r16b in `runs/`, 8 threads, 1 h 35 min) built both
levels from RTL to GDS and gave `wmc_tile` **SIGNOFF PASS** and `wmc_top`
**SIGNOFF PASS** in whole runs with `--record`, and every own check passed on
those databases: flat timing, flat IR at 1.25 times the power-virus load, scan
shift through all 35 chains, four-state runs, SLVT share, tile utilization,
channels and the abstract's sensor opening, each seen to fail on a bad input
of its own (`make probes`, 9 of 9). `signoff run --release` then gave
SIGNOFF PASS at both levels on that build with nothing open, so release 1.0 is
commit `cea019a`, and its figures below come from run r16b. Its layout, views
and every sign-off figure equal those of the earlier runs r12 and r13 byte for
byte. RTL freeze is declared (Specification, section 11.1), the frozen outline
is part of the limits, and `signoff/pending` is empty. Later commits add the
SAIF by pin to the hand-off, change documents, run records and picture
rules, and share one report writer between the flat and hand-off timing
scripts (their sixteen reports unchanged byte for byte); `make handoff` ran
on `2744e6d` with the release layout. CI (12 steps, coverage included) passed
on `2744e6d` in 15 minutes; the later commits touch nothing that CI runs.
For release 1.1 the hand-off SDCs stand alone. There is one for each level,
mode and corner, with the port delays written out against the clock, and the
hand-off timing sessions give every worst slack of the sign-off within
0.23 ps (Integration Notes, sections 2 and 6). `make handoff` ran on
`3af5505` with the release layouts.

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it. The bench figures
come from the sign-off command's bench check of the workload run
(`test=workload`).

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty, tile | 943 ps | setup +7.4 ps, extracted, clocks propagated | r16b | met |
| Core clock at SS, top with tiles by their views | 943 ps | setup +17.3 ps | r16b | met |
| Hold at FF, 8 ps uncertainty | 0 ps | tile +10.9 ps, top +8.0 ps | r16b | met |
| Flat timing across the hierarchy, SS and FF, both modes | 0 ps | setup +22.4 ps, hold +8.1 ps | flat timing in r16b | met |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | test=workload | met |
| First-line latency | at most 16 cycles | 13 | test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | test=workload | met |
| Lone tile, four-sector warps | at most 11 cycles | 10.5 | test=rates | met |
| Transpose read | 16 return cycles | 16 | test=rates | met |
| Coverage of lines and branches | 90 % | 99.8 % and 99.7 % | r16b | met |
| Mutants caught | 85 % | tile 96.7 %, top 96.7 % | r16b | met, survivors listed below |
| SLVT share | at most 32 % | 6.4 % of all cells | check_targets in r16b | met |
| Tile utilization, routed | 52 % | 52.6 % | r16b | met |
| Tile outline, frozen | 19,400 to 19,520 um2 | 129.276 x 150.930 um, 19,512 um2 | r16b | met |
| Die outline, about 3:2, frozen | 199,000 to 199,900 um2 | 550.638 x 362.880 um (1.52), 199,816 um2 | r16b | met |
| Channels between tiles | at most 10 um | 9.83 um | check_targets in r16b | met |
| Keep-out, cells and M1 to M9 | 20 x 20 um | free at the spine's west end, M8 and M9 cut, open in the abstract | r16b, check_abstract | met |
| Port buffers on every switching port | all ports | 0 ports without one | r16b | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean (DRC on sampled windows, see below) | r16b | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.23 %, VSS 0.20 % at 16.4 mW | r16b | met |
| Static IR, top at the power virus | 1.6 % | VDD 0.86 %, VSS 1.05 % at 153.7 mW | r16b | met |
| Static IR, flat, 1.25 x power virus | 3 % a rail | VDD 1.36 %, VSS 1.37 % | flat_ir in r16b | met |
| Tile size | about 24,000 cells | 49,869 synthesized | r16b | above the estimate, within the size bar |

## Known weaknesses

- Surviving mutants that the bench cannot kill, each argued equivalent at
  sort width 8 or at the block's ports: a compare lane beyond the step count
  (`wmc_merge_compare.sv:47`, only unallocated lanes), the idle value of a
  tile's issue fields (`wmc_issue_queue.sv:357`, never taken by the spine),
  the half-step flag and `keep_q` of the beat sequencing
  (`wmc_tile_input.sv:87` and `:97`, used only at sort width 4).
- The sign-off DRC runs on a sample of windows of each die. With further
  seeds, 128 of the tile's 208 windows and 813 of the top's 2,072 have been
  checked, none with a judged marker (run r16, section 3); the rest is not run.
- Hold repair leaves 7,905 buffers in each tile and 6,022 in the top. In the
  tile 5,253 of them pad scan links that a 15 ps margin asks for, though only
  127 links miss at 0 ps (run r14). A separate scan-link margin of 8 ps saved
  about 23,000 buffers in the block, but each build then lost the top's SM
  request setup window, so it was taken back.
- The tile's 400 ps budget on `sm_req_valid` is 24 to 37 ps looser than what
  the top delivers; the signed-off layout meets the path at the top
  (+17.3 ps), but a hold buffer placed on it in the tile can break that.
- The tile's IR fix (strap pitch and clock-cell padding) gave back 2.9 ps of
  setup at SS on the same placement; both slacks stay positive (run r15).
- The hand-off SDC sources the sign-off command's `sdc.tcl` for its port
  delays, and the power of the hand-off SAIF was compared with the sign-off
  figure by hand on one tile only (16.6 against 16.37 mW).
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
| `make signoff` | both levels to GDS, the whole sign-off run of each with `--record`, the project's own checks and the probes |
| `make probes` | each own check on a bad input, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and a stand-alone SDC for every mode and corner of both levels, the power-virus SAIF and the timing reports in `build/handoff/`, after `make signoff`, failing when a worst slack differs from its sign-off runs by more than 1 ps |
| `make handoff-timing` | the same without the SAIF and the flat timing |
| `make ir-before` | each level's grid before its IR fixes on the signed-off placement, with its power, IR and flat IR (run r15) |
| `make hold-classes` | the hold buffers of both routed levels by class, with their slack before repair (run r14) |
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
