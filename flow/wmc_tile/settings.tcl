# ==============================================================
# settings.tcl  Floorplan, grid and placement settings of the tile
# ==============================================================

set design wmc_tile

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Cells and taps over core once placed. The outline is sized from the
# synthesized area with scan flops, grown by what port buffers, taps and
# repair add (6 % on the first placements).
set core_utilization   0.52
set placement_growth   1.06

# Height over width, as the 104 by 89 um of the first estimate
set core_aspect        1.17
set core_margin        1.08
set tap_distance       20

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set north_pin_layers   {M5}
set south_pin_layers   {M3 M5}
set pin_corner_keepout 1.0

# Spine pins keep to the eastern 60 % of the south edge
set spine_edge_start   0.40

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set rail_width         0.018
set m5_strap_width     0.12
set m5_strap_pitch     10.8
set m5_strap_offset    2.7
set m6_strap_width     0.288
set m6_strap_pitch     10.8
set m6_strap_offset    2.7

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

set scan_chains        4

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density      0.60
set setup_margin       0
set max_slvt_share     0.32
