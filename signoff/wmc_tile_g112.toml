# ==============================================================
# wmc_tile_g112.toml  Sign-off of the coalescing tile, 1.12 GHz grade
# ==============================================================

include = "signoff/wmc_tile_g112.limits.toml"
design  = "designs/wmc_tile_g112.json"

# A layout built elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/wmc_tile_g112"

[files]
synth = "build/wmc_tile_g112/synth/wmc_tile.v"
def   = "$layout/7_final.def"
gds   = "$layout/wmc_tile.gds"

# --------------------------------------------------------------
# Outline and ports of release 2.0
# --------------------------------------------------------------

# The grade's tile stands in release 2.0's place: its ports and outline
# are held to release 2.0's tile, rebuilt by make from the tree
[frozen]
start = "build/wmc_tile/7_final.def"
keep  = ["ports", "outline"]

# The tile of release 2.0, 125.604 x 146.610 um (Specification, section 11)
[[goal]]
figure = "die_width_um"
max    = 125.61

[[goal]]
figure = "die_height_um"
max    = 146.62

# --------------------------------------------------------------
# Power-virus window
# --------------------------------------------------------------

# The same cycles of the workload run as release 2.1's window of 1300 to
# 1860 ns at 943 ps, cycles 1378 to 1972 of the back-to-back traffic,
# where every SM port takes a beat a cycle
[power]
from_ns = 1229
to_ns   = 1759

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wmc_tile_g112.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wmc_tile_g112.shift.sdc"]

# --------------------------------------------------------------
# Port budgets of the tile
# --------------------------------------------------------------

# The first entry that matches binds, so the credit inputs come before
# the issue outputs. The Specification, section 10.6, derives each budget.
[[timing.port]]
name      = "sm_req_valid"
modes     = ["func"]
input_ns  = [-0.030, 0.485]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "sm*"
modes     = ["func"]
input_ns  = [-0.030, 0.49]
output_ns = [-0.025, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "issue*_credit"
modes     = ["func"]
input_ns  = [0.010, 0.62]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "issue*"
modes     = ["func"]
output_ns = [-0.050, 0.61]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reply*_valid"
modes     = ["func"]
input_ns  = [0.010, 0.495]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reply*"
modes     = ["func"]
input_ns  = [0.035, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "enable"
modes     = ["func"]
input_ns  = [0.010, 0.62]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.010, 0.72]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "event_*"
modes     = ["func"]
output_ns = [-0.020, 0.61]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "busy"
modes     = ["func"]
output_ns = [-0.020, 0.61]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.69]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan*"
modes     = ["func"]
input_ns  = [-0.005, 0.68]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Shift at 10 ns gives every port 3.4 ns, as the top delivers, and the
# spine inputs keep their functional hold budget
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.010, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "enable"
modes     = ["shift"]
input_ns  = [0.010, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "issue*_credit"
modes     = ["shift"]
input_ns  = [0.010, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reply*_valid"
modes     = ["shift"]
input_ns  = [0.010, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reply*"
modes     = ["shift"]
input_ns  = [0.035, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# --------------------------------------------------------------
# Unread address bits
# --------------------------------------------------------------

# The two low bits of each thread's address pick a byte within its word.
# Words are returned whole and aligned, so the bits are taken at the port
# and never stored.
[[allow]]
what   = "unread_input"
names  = ["sm_req_addr[0]", "sm_req_addr[1]", "sm_req_addr[40]", "sm_req_addr[41]", "sm_req_addr[80]", "sm_req_addr[81]", "sm_req_addr[120]", "sm_req_addr[121]", "sm_req_addr[160]", "sm_req_addr[161]", "sm_req_addr[200]", "sm_req_addr[201]", "sm_req_addr[240]", "sm_req_addr[241]", "sm_req_addr[280]", "sm_req_addr[281]"]
reason = "byte-in-word bits of each thread address; the tile returns whole aligned words"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches four chains by location; the RTL ties scan_out low"

# --------------------------------------------------------------
# Every other port, clock included
# --------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
