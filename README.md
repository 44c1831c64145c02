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

![Placed top: two rows of four tiles on either side of the spine, keep-out at the west end](doc/images/top_place.png)

**Status: not signed off.** Both levels are routed and streamed at full size
and have a whole sign-off run on record. The tile gives **SIGNOFF PASS**
(run r09): setup +8.9 ps at SS, hold +11.3 ps at FF, static IR 0.28 % against
0.8 % at the power-virus window, DRC and LVS clean. The top passes slack
(setup +9.3 ps, hold +2.7 ps), clocks, DRC, LVS, grid and routing, and fails on
the SM ports' missing port buffers, on the tile run it read and on its record
(r08d). Flat hold across the hierarchy misses by 1.4 ps, the routed tile sits
at 56 % utilization against 52 %, and the top's IR has not yet been taken at
the power-virus window. RTL freeze is not declared. Every open item stands in
`signoff/pending`; short excerpts of both sign-off runs are in
`runs/excerpts/`.

## Targets and results

Each figure names the run in `runs/runs.csv` that gave it, and that table names
the commit of each run. The bench figures come from the sign-off command's
bench check of the workload run (`test=workload`) in the tile's whole run r09
(commit `f6c04db`). CI passed on commit `887bd8b` (12 steps, 12 minutes).

| Target (Specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 5 % OCV, 28 ps uncertainty | 943 ps | tile signed-off setup +8.9 ps, extracted, clocks propagated | r09 | met at the tile |
| Top setup at SS, tiles by their views | 943 ps | signed-off setup +9.3 ps, hold +2.7 ps at FF | r08d | met at the top |
| Hold at FF, 8 ps uncertainty | 0 ps | tile +11.3 ps, top +2.7 ps, flat -1.4 ps | r09, r08d, flat timing | open: flat hold |
| Warp interval times sort width | at most 32 | 4.00 x 8 = 32 | test=workload | met |
| First-line latency | at most 16 cycles | 13 | test=workload | met |
| Both cache ports busy under the power virus | every cycle | 100 % | test=workload | met |
| Lone tile, four-sector warps (Specification 10.2) | at most 11 cycles | 10.5 | test=rates | met |
| Transpose read | 16 return cycles | 16 | test=rates | met |
| Merge-table loop | one beat a cycle, one cycle | one cycle, not on the worst paths | r02 | met at placement |
| SLVT share | at most 32 % | 6.0 % of all cells (tile 5.1 %, spine 22.1 %) | check_targets on r07c and r08c | met |
| Tile utilization | 52 % | 51.9 % placed, 56.0 % routed | r03c, r07c | open: outline to grow at RTL freeze |
| Die aspect | about 3:2 | 532.4 x 345.8 um (1.54) | r06 | met, outline not frozen |
| Channels between tiles | at most 10 um | 9.78 um | r06 | met |
| Keep-out, cells and M1 to M7 | 20 x 20 um | 20 x 20 um at the spine's west end, M8 and M9 cut above it | r08d | met |
| Routing, both levels | 0 violations | 0 router violations, DRC and LVS clean | r09, r08d | met |
| Static IR, tile at the power virus | 0.8 % | VDD 0.28 %, VSS 0.21 % | r09 | met |
| Static IR, top | 1.6 % | VDD 0.42 %, VSS 0.49 %, at the whole-run load | r08c | open: not at the power-virus window |
| Static IR, flat, 1.25 x power virus | 3 % a rail | VDD 0.78 %, VSS 0.81 %, on the same load | flat_ir | open, as above |
| Port buffers on every switching port | all ports | SM ports unbuffered | r08d | open |
| Tile size | about 24,000 cells | 49,905 synthesized | r01 | above the estimate, within the size bar |

The bench runs, coverage and mutants are checked by the sign-off command's
function group; the twelve bench runs pass and coverage passes (90 % of lines
and branches).

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, Verilator,
OpenROAD for pictures, and the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`.
Make `build/` a link to a folder outside the checkout if results should survive
a clean clone.

| Command | What it does |
|---|---|
| `make` | both levels to routed databases and GDS, with the tile's views |
| `make unit` | unit benches of the sort and merge front, the tile and the spine |
| `make bench` | the twelve runs of the top-level testbench in Verilator |
| `make model-test` | tests of the Python reference model |
| `make model` | the Murphi models of the protocol (outside CI; needs rumur) |
| `make wmc_tile-check` | the placed tile against its floorplan and scan targets |
| `make signoff` | the sign-off command on both levels |
| `bash .ci/run` | the CI run; it ends with a line `ci: N passed, M failed` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `tests/` | unit benches and simulation models of two kit cells |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout stages of each level, OpenROAD commands |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | project checks of the floorplan and scan targets |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
