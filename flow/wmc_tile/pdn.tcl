# ==============================================================
# pdn.tcl  Rails and M5/M6 straps of the tile
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]

read_db $env(FLOW_INPUT).odb

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Grid
# --------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $m5_strap_offset -snap_to_grid
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset $m6_strap_offset -snap_to_grid
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# Every supply net must be one connected grid with pins, and every cell
# supply pin must sit on it
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
