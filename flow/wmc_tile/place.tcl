# ==============================================================
# place.tcl  Global placement, scan stitching, repair, legalisation
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]

read_db $env(FLOW_INPUT).odb
read_constraints $env(FLOW_SDC)

# The layout leaves the shift enable free, so that it gets a buffer tree
# and the shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] scan_chains.tcl]

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# --------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/placement.rpt

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
check_constraints $reports/check_setup.rpt

# Threshold flavours, SLVT held to its share of all cells
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "cells: %d, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $cells \
    [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
if {[dict get $flavours SL] > $max_slvt_share * $cells} {
    error "SLVT share over [expr {100 * $max_slvt_share}] %"
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
write_verilog $env(FLOW_OUTPUT).v
