# ==============================================================
# finish.tcl  Final database, DEF, netlist and routed timing
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]

read_db $env(FLOW_INPUT).odb

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Supplies and checks
# --------------------------------------------------------------

global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}
check_antennas -report_file $reports/final_antenna.rpt

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
write_verilog $env(FLOW_OUTPUT).v

# --------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------

set clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(FLOW_OUTPUT).spef
foreach corner {slow fast} {
    read_spef -corner $corner $env(FLOW_OUTPUT).spef
}

report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
