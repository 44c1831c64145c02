# ==============================================================
# wmc_top.toml  Sign-off configuration of the coalescer block
# ==============================================================

include = "signoff/wmc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/wmc_top/synth/wmc_top.v"
def   = "build/wmc_top/4_place.def"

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
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine flops are swapped for scan flops after the floorplan and stitched into chains 32 to 34 after global placement"
