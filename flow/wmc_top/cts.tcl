# ==============================================================
# cts.tcl  Clock trees of the top, then setup and hold repair
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]
source [file join [file dirname [info script]] .. common clock_padding.tcl]

read_db $env(FLOW_INPUT).odb
source [file join [file dirname [info script]] port_hold.tcl]

# The shift enable is freed and given no budget, as in placement, so that
# it keeps its buffer tree and the shift paths get hold repair
proc read_top_constraints {sdc} {
    read_constraints $sdc
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
    allow_flat_port_hold
}
read_top_constraints $env(FLOW_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set reports $env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------

# The tiles' clock pins are sinks with the insertion delay that their
# timing views give (min and max clock tree path), so the tree reaches
# them that much ahead of the spine's registers.
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
if {[info exists env(FLOW_HOOKS)]} {
    source [file join $env(FLOW_HOOKS) cts.tcl]
}
clock_tree_synthesis {*}$clock_tree_options
pad_clock_cells $clock_cell_padding

# Port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again
set clock_tree_built 1
read_top_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The tiles' own trees scale less than the spine's from SS to FF, so each
# tile pin is brought closer to the spine's mean at the two corners
source [file join [file dirname [info script]] tile_clocks.tcl]
pad_clock_cells $clock_cell_padding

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
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/cts_hold.rpt
report_design_area

# Clock arrival at each tile pin, before the tile's own tree
utl::teeStringBegin
foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency -digits 1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/clk]
        }
    }
}
set channel [open $reports/cts_latency.rpt w]
puts $channel [utl::teeStringEnd]
close $channel

# Clock buffers beside the keep-out, by distance from its edge
set keep_out [[lindex [$block getBlockages] 0] getBBox]
set channel [open $reports/cts_keep_out.rpt w]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set gap_x [expr {max([$keep_out xMin] - [$box xMax], [$box xMin] - [$keep_out xMax], 0)}]
    set gap_y [expr {max([$keep_out yMin] - [$box yMax], [$box yMin] - [$keep_out yMax], 0)}]
    set gap [expr {hypot($gap_x, $gap_y) / $dbu}]
    if {$gap <= 40.0} {
        puts $channel [format "%-28s %-22s x %7.1f  y %7.1f  gap %5.1f um" [$inst getName] \
            [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] $gap]
    }
}
close $channel

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
