# ==============================================================
# settings.tcl  Floorplan, grid and placement settings of the tile
# ==============================================================

set design wmc_tile

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Cells and taps over core once routed. The outline is sized from the
# synthesized area with scan flops, grown by what port buffers, taps,
# repair, the clock tree and hold repair add. Release 1.1 measured 7.5 %
# from synthesis to routing (8,619 to 9,266 um2, run r21) and 1.7 % from
# placement to routing (48.2 to 49.0 % of one outline).
set core_utilization   0.52
set placement_growth   1.075

# Share of the routed area that the tree and hold repair add after
# placement, so the placed tile is held to 52 / 1.017 = 51 %
set routed_growth      1.017

# The outline of release 2.0, fixed after its trial (run r23) and held
# exactly by the floorplan check. The growth above gives 2,286 sites by
# 535 rows, a die of 125.604 x 146.610 um.
set outline_sites      2286
set outline_rows       535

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

# The straps take about 11 % of the M5 and 14 % of the M6 tracks. At a
# 10.8 um pitch the rows beyond the outer M6 straps (top 10 um on VSS,
# bottom 8 um on VDD) were fed along M5 alone and dropped over 2.5 %.
set rail_width         0.018
set m5_strap_width     0.216
set m5_strap_pitch     5.4
set m5_strap_offset    1.35
set m6_strap_width     0.288
set m6_strap_pitch     5.4
set m6_strap_offset    1.35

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

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_max_skew       25
set clock_max_sink_slew  55

# Sites kept free either side of every clock buffer and clock gate, so
# the gated subtrees of the thread table do not pile up on a few rails
set clock_cell_padding   10

# --------------------------------------------------------------
# Repair after the tree and after global routing
# --------------------------------------------------------------

set cts_setup_margin     10
set route_setup_margin   5

# Estimates repair only real hold misses, and the routed tile takes the
# last 3 ps on extraction. Timed flat, no scan input of any tile read
# more than 0.03 ps worse than alone (r17), and the ports carry their own
# margins in their budgets.
set estimate_hold_margin -0.5
set hold_margin          3

# A delay cell put ahead of each endpoint that repair leaves under the hold
# margin on extraction, where its setup slack is over the guard (ps); none
# in releases 2.0 and 2.1
set hold_eco_cell        {}
set hold_eco_setup_guard 40

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set m2_adjustment        0.50
set upper_adjustment     0.25

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

# Inputs whose fast view asks for the hold budget and a margin (pattern
# and ps); none in releases 2.0 and 2.1
set hold_view_margins    {}

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Each flavour fills beside its own wells
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# --------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------

# A grade's own settings follow from here (FLOW_GRADE, which make sets
# for release 2.2 and leaves empty for releases 2.0 and 2.1)
if {[info exists env(FLOW_GRADE)] && $env(FLOW_GRADE) ne ""} {
    source [file join [file dirname [info script]] settings_$env(FLOW_GRADE).tcl]
}

# --------------------------------------------------------------
# Grid before the IR fixes
# --------------------------------------------------------------

# FLOW_VARIANT=ir_before rebuilds the tile's first grid and tree on a copy
# of the placed database, so that the hot spots and their fixes are
# compared on one placement: M5 and M6 at 10.8 um, the thin M5 and no
# padding at the clock cells
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) eq "ir_before"} {
    set m5_strap_width     0.12
    set m5_strap_pitch     10.8
    set m5_strap_offset    2.7
    set m6_strap_pitch     10.8
    set m6_strap_offset    2.7
    set clock_cell_padding 0
}
