# ==============================================================
# pdn.tcl  Bump-fed power grid of the top
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_db $env(FLOW_INPUT).odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Sensor bump landing
# --------------------------------------------------------------

# The bump over the keep-out feeds the sensor. Its landing and vias take
# M8 and M9 over the whole keep-out, so the core straps are cut there.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        set keep_out $box
    }
}
foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$keep_out xMin] [$keep_out yMin] [$keep_out xMax] [$keep_out yMax]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# --------------------------------------------------------------
# Spine grid
# --------------------------------------------------------------

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_strap_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset $m6_strap_offset -snap_to_grid

# --------------------------------------------------------------
# Top straps
# --------------------------------------------------------------

# M7 crosses tiles and spine alike and lands on both
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -offset $m7_strap_offset -snap_to_grid -extend_to_boundary

# Each bump row has two VDD and two VSS straps on M8 under its pads, and
# each bump column the same on M9, so every bump lands on two straps of its
# own net whatever its place in the checkerboard. The same four straps run
# again midway between rows and between columns. M8 and M9 carry no
# signals, so this costs no track. Without the midway straps the worst
# drop at the workload's power (0.68 % on VSS) lay at the clock buffers
# beside the keep-out, which has no core bump. An offset counts to the
# centre line of the first strap of a set.
set core [$block getCoreArea]
lassign [lindex [bump_sites] 0] column row bump_x bump_y
set m9_offset [expr {fmod($bump_x - 1.5 * $bump_strap_step - [$core xMin] / double($dbu) \
    + 10 * $bump_pitch, $bump_pitch)}]
set m8_offset [expr {fmod($bump_y - 1.5 * $bump_strap_step - [$core yMin] / double($dbu) \
    + 10 * $bump_pitch, $bump_pitch)}]
set strap_gap [expr {$bump_strap_step - $bump_strap_width}]

# Two VDD and VSS pairs a row and a column, under the bumps and midway
foreach set_start $bump_strap_sets {
    add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $strap_gap \
        -pitch $bump_pitch -offset [expr {$m8_offset + $set_start * $bump_strap_step}] \
        -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $strap_gap \
        -pitch $bump_pitch -offset [expr {$m9_offset + $set_start * $bump_strap_step}] \
        -extend_to_boundary
}

# --------------------------------------------------------------
# Vias
# --------------------------------------------------------------

# Via arrays from M6 up are spread to the cut pitch that the kit's spacing
# rules need, which the default arrays miss
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# --------------------------------------------------------------
# Tile landing
# --------------------------------------------------------------

# The tiles' supply pins are their M6 straps, joined from the top's M7
define_pdn_grid -name tiles -macro -cells wmc_tile -grid_over_boundary -halo $tile_row_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# pdngen keeps a strap that reaches into an obstruction by less than half
# its width, so it works against a copy of the keep-out grown by a micron,
# which is removed again once the grid is built.
set guard [expr {round(1.0 * $dbu)}]
set guards {}
foreach layer {M5 M6 M7 M8 M9} {
    lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {[$keep_out xMin] - $guard}] [expr {[$keep_out yMin] - $guard}] \
        [expr {[$keep_out xMax] + $guard}] [expr {[$keep_out yMax] + $guard}]]
}

pdngen

foreach obstruction $guards {
    odb::dbObstruction_destroy $obstruction
}

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops any grid analysis in
# the session. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply net must be one connected grid, and every supply pin of a
# cell or tile must sit on it
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Each tile must be reached by M6 to M7 vias on both nets
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [string match via6_7* [[$wire getBlockVia] getName]]
                    && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                    && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            error "grid: [$inst getName] has no $net via from M7"
        }
        puts "grid: [$inst getName] $net $vias vias from M7"
    }
}

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
