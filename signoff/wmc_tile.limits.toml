# ==============================================================
# wmc_tile.limits.toml  Specification limits of the coalescing tile
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.8                  # tile share of 2.4 % at 1.0x load, 3 % at 1.25x

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# Frozen at RTL freeze: 129.276 x 150.930 um, 52 % utilization after routing
[[goal]]
figure = "die_area_um2"
min    = 19400.0
max    = 19520.0
