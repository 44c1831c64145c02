# ==============================================================
# route.tcl  Global route, repair, fill and detailed route
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]
source [file join [file dirname [info script]] .. common clock_padding.tcl]

read_db $env(FLOW_INPUT).odb
set clock_tree_built 1
read_constraints $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# No signal or clock wire above M6, which the top keeps for its own
# wiring over the tile. M2 carries the rails' pin access, so it gives up
# more of its capacity.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-$max_routing_layer $upper_adjustment

global_route -congestion_report_file $reports/congestion.rpt

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $estimate_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

global_route -start_incremental
pad_clock_cells $clock_cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

# The kit has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $reports/antenna_global.rpt

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Fill and decap go in before detailed routing, so the router sees them
# and no later cell can break spacing to a wire
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/route_placement.rpt

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# --------------------------------------------------------------
# Hold on extracted wires
# --------------------------------------------------------------

# Where the router can repair a routed layout, the last hold margin is
# repaired on extraction, and fill and routing are redone around it
if {[info exists env(FLOW_HOOKS)]} {
    remove_fillers
    source [file join $env(FLOW_HOOKS) route.tcl]
    if {$hold_eco_cell ne ""} {
        source [file join [file dirname [info script]] hold_eco.tcl]
        unset_dont_use [get_lib_cells $hold_eco_cell]
        hold_eco $hold_eco_cell $hold_margin $hold_eco_setup_guard $reports
        set_dont_use [get_lib_cells $hold_eco_cell]
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose -report_file_name $reports/route_placement.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
