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
# Rows between the core edge and each row of tiles hold the SM ports'
# buffers: 12 rows, of which the 8 beyond the tile halo take 608 buffers a
# tile at about a quarter of their sites
set port_strip     3.24
set tap_distance   25
# Rows keep this far from the tiles' spine edge
set tile_row_halo  1.0

# The die of release 2.0 follows from the tile outline and the widths
# above, and is held exactly by the floorplan check
set outline_die_width  535.950
set outline_die_height 354.240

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
# A routed DEF whose spine pins a build takes as they are; empty lets the
# pin placer choose
set spine_pins_from   {}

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
# Starts of the strap pairs in steps, under the bumps (0, 2) and midway
set bump_strap_sets   {0 2 5 7}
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

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# The SM inputs run straight into the tiles, so their setup and hold
# window at a tile pin shrinks by the 5 % derates on the whole clock
# latency, the tile's own tree included. SLVT buffers and a BUFx24 root
# take the mean register latency from 529 to 451 ps at SS and widen that
# window from 9 to at least 27 ps after extraction.
set clock_root_buffer    BUFx24_ASAP7_75t_SL
set clock_buffers        {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# On the release 2.0 die a 30 ps bound left the tile pins 17 ps apart at
# SS, four of them late, which no delay cell can mend. At 20 ps the tree
# reaches every tile pin early and the delay cells set each one (run r24).
set clock_max_skew       20
set clock_max_sink_slew  55

# Sites kept free either side of every clock buffer and clock gate, so
# the buffers that gather at the clock entry beside the keep-out do not
# share a few rails
set clock_cell_padding   10

# Delay cells ahead of each tile's clock pin, and the entry of the view's
# clock tree path tables (slew 10 to 20 ps) that gives the tile's latency
set tile_delay_cells      {BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set tile_max_delay_cells  4
set tile_view_slew_index  2
# A tile whose mean comes after the spine's at FF takes its replies that
# much earlier against its hold budget, so a grade may bound the offset
# that a delay cell leaves there (ps). Empty leaves it free.
set tile_max_fast_offset  {}

# --------------------------------------------------------------
# Repair after the tree and after global routing
# --------------------------------------------------------------

set cts_setup_margin     10
set hold_margin          3
# Ports that the SDC holds at 0 and whose nets design repair on global
# routes must see all the same, since the sign-off limits their slew
set design_repair_free_ports {}
set estimate_hold_margin -0.5

# Flat, the tiles' registers pull the mean clock arrival about 7 ps ahead
# of the spine's at FF (cts_tile_clocks.rpt), and the cache reply inputs
# read 11.2 ps worse flat than in the top's own timing, so the inputs
# whose hold budget counts from the mean are repaired that much further
set port_hold_allowance  12
set port_setup_allowance 0
set route_setup_margin   5

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set m2_adjustment        0.50
set upper_adjustment     0.25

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

# FLOW_VARIANT=ir_before rebuilds the top's first grid on a copy of the
# placed database, with the strap pairs under the bumps only
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) eq "ir_before"} {
    set bump_strap_sets {0 2}
}
