# ==============================================================
# wmc_top_g112.toml  Sign-off of the coalescer block, 1.12 GHz grade
# ==============================================================

include = ["signoff/wmc_top_g112.limits.toml", "$sources"]
design  = "designs/wmc_top_g112.json"

# A layout built elsewhere is judged with -D layout=FOLDER, and a grid
# built elsewhere brings its own feed points with -D sources=FILE
[vars]
layout  = "build/wmc_top_g112"
sources = "signoff/wmc_top.sources.toml"

# The RTL is release 2.1's patched copy, synthesized at the grade's period
[files]
synth = "build/wmc_top_g112/synth/wmc_top.v"
def   = "$layout/7_final.def"
gds   = "$layout/wmc_top.gds"

# --------------------------------------------------------------
# Pins of release 2.1
# --------------------------------------------------------------

# The grade stands in release 2.1's place on the chip, so its ports, pins,
# pin order and outline are held to release 2.1's top, rebuilt by make
# from the tree. Everything inside them is built again.
[frozen]
start = "build/wmc_top_eco/7_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# --------------------------------------------------------------
# Function
# --------------------------------------------------------------

# The bench is release 2.1's, release 2.0's with the patch of the ECO, on
# the patched RTL, with the clock at the grade's period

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
# on every SM port and both cache ports busy, cycles 1378 to 1972 as in
# release 2.1. Each tile counts with its own run's power over that window.
[power]
from_ns = 1229
to_ns   = 1759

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
sdc  = ["constraints/wmc_top_g112.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wmc_top_g112.shift.sdc"]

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
lef  = "build/wmc_tile_g112/wmc_tile.lef"
gds  = "build/wmc_tile_g112/wmc_tile.gds"
lib  = { slow = "build/wmc_tile_g112/wmc_tile_ss.lib", typical = "build/wmc_tile_g112/wmc_tile_tt.lib", fast = "build/wmc_tile_g112/wmc_tile_ff.lib" }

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
