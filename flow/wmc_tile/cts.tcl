# ==============================================================
# cts.tcl  Clock tree, port budgets again, setup and hold repair
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]
source [file join [file dirname [info script]] .. common clock_padding.tcl]

read_db $env(FLOW_INPUT).odb
read_constraints $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
if {[info exists env(FLOW_HOOKS)]} {
    source [file join $env(FLOW_HOOKS) cts.tcl]
}
clock_tree_synthesis {*}$clock_tree_options
pad_clock_cells $clock_cell_padding

# The port budgets count from the mean register arrival, which exists
# only once the tree is built, so the SDC is read again.
set clock_tree_built 1
read_constraints $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $estimate_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_design_area

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
