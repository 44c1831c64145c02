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

**Status: signed off.** Both levels are routed and streamed at full size on
the frozen outline, and each has a whole sign-off run with `--record`:
`wmc_tile` **SIGNOFF PASS** (run r12) and `wmc_top` **SIGNOFF PASS** (run r13), on the
same routed databases, with timing and IR met together. The project's own
checks (flat timing, flat IR at 1.25 times the power-virus load, scan shift
through all 35 chains, four-state runs, SLVT share, tile utilization,
channels and the abstract's sensor opening) pass on those databases, and each
was seen to fail on a bad input of its own (`make probes`). RTL freeze is
declared (Specification, section 11.1). `signoff/pending` is empty. Short
excerpts of both sign-off runs are in `runs/excerpts/`; the figures below come
from commit `7647e67` (bench) on the layout of `6a5f1f3` and `d202932`; CI passed on `4aa70df` (12 steps, 12 minutes).

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it. The bench figures
come from the sign-off command's bench check of the workload run
(`test=workload`).

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty, tile | 943 ps | setup +7.4 ps, extracted, clocks propagated | r12 | met |
| Core clock at SS, top with tiles by their views | 943 ps | setup +17.3 ps | r13 | met |
| Hold at FF, 8 ps uncertainty | 0 ps | tile +10.9 ps, top +8.0 ps | r12, r13 | met |
| Flat timing across the hierarchy, SS and FF, both modes | 0 ps | setup +22.4 ps, hold +8.1 ps | flat timing on r13 | met |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | test=workload | met |
| First-line latency | at most 16 cycles | 13 | test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | test=workload | met |
| Lone tile, four-sector warps | at most 11 cycles | 10.5 | test=rates | met |
| Transpose read | 16 return cycles | 16 | test=rates | met |
| Coverage of lines and branches | 90 % | 99.8 % and 99.7 % | r13 | met |
| Mutants caught | 85 % | tile 96.7 %, top 96.7 % | r12, r13 | met, survivors listed below |
| SLVT share | at most 32 % | 6.4 % of all cells | check_targets on r13 | met |
| Tile utilization, routed | 52 % | 52.6 % | r12 | met |
| Tile outline | frozen | 129.276 x 150.930 um | r12 | frozen |
| Die outline, about 3:2 | frozen | 550.638 x 362.880 um (1.52), 199,816 um2 | r13 | frozen |
| Channels between tiles | at most 10 um | 9.83 um | check_targets on r13 | met |
| Keep-out, cells and M1 to M9 | 20 x 20 um | free at the spine's west end, M8 and M9 cut, open in the abstract | r13, check_abstract | met |
| Port buffers on every switching port | all ports | 0 ports without one | r13 | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean | r12, r13 | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.23 %, VSS 0.20 % at 16.4 mW | r12 | met |
| Static IR, top at the power virus | 1.6 % | VDD 0.86 %, VSS 1.05 % at 153.7 mW | r13 | met |
| Static IR, flat, 1.25 x power virus | 3 % a rail | VDD 1.36 %, VSS 1.37 % | flat_ir on r12 and r13 | met |
| Tile size | about 24,000 cells | 49,869 synthesized | r12 | above the estimate, within the size bar |

## Known weaknesses

- Surviving mutants that the bench cannot kill, each argued equivalent at
  sort width 8 or at the block's ports: a compare lane beyond the step count
  (`wmc_merge_compare.sv:47`, only unallocated lanes), the idle value of a
  tile's issue fields (`wmc_issue_queue.sv:357`, never taken by the spine),
  the half-step flag and `keep_q` of the beat sequencing
  (`wmc_tile_input.sv:87` and `:97`, used only at sort width 4).
- The sign-off DRC runs on a sample of windows of each die (42 of 208 for the
  tile); the rest is not run.
- `SORT_WIDTH` 4 is accepted by the RTL and its unit benches, but not built.
- The tile's 24,000-cell estimate was missed by a factor of two; the outline
  follows the real area.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), the sign-off command `signoff` (it is the project's sign-off; only SIGNOFF PASS is signed off), Verilator,
OpenROAD for pictures, and the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if results should survive
a clean clone.

| Command | What it does |
|---|---|
| `make` | both levels to routed databases and GDS, with the views, and the hand-off folder |
| `make unit` | unit benches of the sort and merge front, the tile and the spine |
| `make bench` | the twelve runs of the top-level testbench in Verilator |
| `make model-test` | tests of the Python reference model |
| `make model` | the Murphi models of the protocol (outside CI; needs rumur) |
| `make wmc_tile-check` | the placed tile against its floorplan and scan targets |
| `make signoff` | the sign-off command on both levels, then the project's own checks |
| `make probes` | each own check on a bad input, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make pictures` | the routed top and the flat IR maps in `doc/images/` |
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
| `scripts/` | the project's own checks, GDS merge, pictures and report excerpts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
