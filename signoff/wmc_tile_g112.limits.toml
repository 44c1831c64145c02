# ==============================================================
# wmc_tile_g112.limits.toml  Specification limits of the coalescing tile
# at the 1.12 GHz speed grade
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
period_ns      = 0.892                  # 1.12 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# Release 2.0 outline, kept by the 1.12 GHz grade: 125.604 x 146.610 um
[[goal]]
figure = "die_area_um2"
min    = 18380.0
max    = 18450.0
