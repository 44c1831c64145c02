# ==============================================================
# wmc_top_g112.limits.toml  Specification limits of the coalescer block
# at the 1.12 GHz speed grade
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the spine's own 15,000-cell estimate

[limits]
ir_drop_pct = 1.6                  # top share of 2.4 % at 1.0x load, 3 % at 1.25x

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.892                  # 1.12 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

[[timing.port]]
name      = "sm*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "cache*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# --------------------------------------------------------------
# Throughput and latency
# --------------------------------------------------------------

# Cycles per accepted warp per tile times the sort width: 4 at width 8, 8 at width 4
[[goal]]
figure = "warp_rate"
value  = "bench_warp_interval * bench_sort_width"
max    = 32.0

[[goal]]
figure = "bench_first_line_latency"
max    = 16.0

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# Release 2.0 outline, kept by the 1.12 GHz grade: 535.950 x 354.240 um,
# two rows of four tiles on either side of the spine
[[goal]]
figure = "die_area_um2"
min    = 189500.0
max    = 190200.0
