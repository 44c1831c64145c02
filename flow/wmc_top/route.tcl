# ==============================================================
# route.tcl  Global route, repair, fill and detailed route
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]
source [file join [file dirname [info script]] .. common clock_padding.tcl]

read_db $env(FLOW_INPUT).odb
set clock_tree_built 1
read_constraints $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
source [file join [file dirname [info script]] port_hold.tcl]
allow_flat_port_hold
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the bump
# straps. M2 gives up more capacity for the rails' pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-$max_routing_layer $upper_adjustment

global_route -congestion_report_file $reports/congestion.rpt

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

estimate_parasitics -global_routing
foreach port $design_repair_free_ports {
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port $design_repair_free_ports {
    set_case_analysis 0 [get_ports $port]
}

# Hold is repaired ahead of setup as well, because setup repair that
# leaves a hold miss behind is taken back whole
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $estimate_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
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
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 > $reports/groute_hold.rpt

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

# Fill and decap go in ahead of the router, so that no later cell can
# break spacing to a wire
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
    filler_placement $fill_cells
    global_connect
    check_placement -verbose -report_file_name $reports/route_placement.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
