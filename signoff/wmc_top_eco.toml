# ==============================================================
# wmc_top_eco.toml  Sign-off configuration of the register map ECO
# ==============================================================

include = ["signoff/wmc_top.limits.toml", "$sources"]
design  = "eco/design.json"

# Release 2.1 is release 2.0's routed top with the netlist patch of the
# ECO applied. A layout built elsewhere is judged with -D layout=FOLDER.
[vars]
layout  = "build/wmc_top_eco"
sources = "signoff/wmc_top.sources.toml"

# The reference of equivalence is the patched RTL, synthesized as in
# release 2.0
[files]
synth = "build/eco/synth/wmc_top.v"
def   = "$layout/7_final.def"
gds   = "$layout/wmc_top.gds"

# --------------------------------------------------------------
# Frozen release 2.0
# --------------------------------------------------------------

# Release 2.0's routed top, rebuilt by make from the tree. The ECO only
# adds cells, so no start cell may move, change or leave, and the clock
# tree, pins and outline stay as they are.
[frozen]
start = "build/wmc_top/7_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The cells and nets of the netlist patch and nothing more: 524 cells,
# and its 524 new nets with the 474 nets of release 2.0 that it rewires
[[goal]]
figure = "cells_added"
max    = 524

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 998

# --------------------------------------------------------------
# Function
# --------------------------------------------------------------

# The bench is release 2.0's with the patch of the ECO, on the patched
# RTL. Its twelve runs are release 2.0's, and the register run also
# clears every counter in traffic, reads and writes REVISION and makes
# the first access after each reset, so all of it binds at a release
# and no other bench is needed.

# The scan inputs stay low in simulation, as in release 2.0, so that a
# mutant on a clock gate's test pin is judged as there.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine flops are swapped for scan flops after the floorplan and stitched into chains 32 to 34 after global placement"

# --------------------------------------------------------------
# Power-virus window
# --------------------------------------------------------------

# The same window of the workload run as the tile's: back-to-back traffic
# on every SM port and both cache ports busy. Each tile counts with its
# own run's power over that window.
[power]
from_ns = 1300
to_ns   = 1860

# --------------------------------------------------------------
# Outline of release 2.0
# --------------------------------------------------------------

# The die of release 2.0, 535.950 x 354.240 um (Specification, section 11)
[[goal]]
figure = "die_width_um"
max    = 535.96

[[goal]]
figure = "die_height_um"
max    = 354.25

# --------------------------------------------------------------
# Supply sources
# --------------------------------------------------------------

# The feed points under the core bumps are committed, because a missing
# include stops the whole run. They must equal those that the grid stage
# writes, so a changed outline or bump array shows here.
[[rebuilt]]
committed = "signoff/wmc_top.sources.toml"
built     = "$layout/bump_sources.toml"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wmc_top.shift.sdc"]

# --------------------------------------------------------------
# Port budgets that the limits leave open
# --------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# --------------------------------------------------------------
# Hardened tile
# --------------------------------------------------------------

[[macro]]
name = "wmc_tile"
lef  = "build/wmc_tile/wmc_tile.lef"
gds  = "build/wmc_tile/wmc_tile.gds"
lib  = { slow = "build/wmc_tile/wmc_tile_ss.lib", typical = "build/wmc_tile/wmc_tile_tt.lib", fast = "build/wmc_tile/wmc_tile_ff.lib" }

# --------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_register_port.request", "u_spine.u_registers.ack_core"]
reason = "four-phase register handshake: the request into clk and the acknowledge back into reg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_register_port.request_write", "u_spine.u_register_port.request_address", "u_spine.u_register_port.request_data"]
reason = "held by the host while reg_req is high, and read in the core only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_registers.read_data_core"]
reason = "held until the synchronized request falls, and loaded into reg_rdata only as the synchronized acknowledge rises"

# --------------------------------------------------------------
# Unread register port bits
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit at 10 to 15 or 24 to 31, so their capture flops are removed in synthesis"
