# ==============================================================
# settings.tcl  Floorplan, grid and placement settings of the top
# ==============================================================

set design wmc_top

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# place_macro puts a tile's pins on tracks and can move it east by up to a
# track step, so the channel is set under the 10 um limit.
set channel_width  9.8
set spine_height   50.0
set edge_space     2.0
set tap_distance   25
# Rows keep this far from the tiles' spine edge
set tile_row_halo  1.0

# --------------------------------------------------------------
# Sensor keep-out and bumps
# --------------------------------------------------------------

set keep_out_size  20.0
set bump_pitch     40.0
set bump_pad       16.0

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

set side_pin_layers   {M4 M6}
set spine_pin_margin  1.0

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_pitch    5.4
set m5_strap_offset   1.0
set m6_strap_width    0.288
set m6_strap_pitch    5.4
set m6_strap_offset   1.0
set m7_strap_width    0.544
set m7_strap_pitch    10.8
set m7_strap_offset   2.0
set bump_strap_width  1.6
set bump_strap_step   4.0
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density 0.60
set setup_margin  0

# Fence widths along the spine, from the core's east edge and from the
# keep-out's east edge
set port_fence_width      24.0
set register_fence_reach  30.0
