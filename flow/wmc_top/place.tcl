# ==============================================================
# place.tcl  Placement and repair of the spine cells
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
if {[info exists env(FLOW_MACRO_LIBS)]} {
    foreach lib $env(FLOW_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_db $env(FLOW_INPUT).odb
read_constraints $env(FLOW_SDC)

# The layout leaves the shift enable free, so that it gets a buffer tree
# and the shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en at 0 in func and times it only in shift, at 10 ns.
# Here it is timed on the core clock just to get its buffer tree and the
# shift hold repair, so its 380 ps port budget is dropped to let the tree
# take the whole core period. Paths from scan_en then no longer drive
# setup repair, and the tree still stays within a tenth of the shift period.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Spine fences
# --------------------------------------------------------------

# Fence the flops of a spine unit into one box. Only the flops keep their
# unit's name in the flat netlist, so their logic and any repair buffer
# stay free and settle just outside the fence.
proc fence_units {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "fence $name: no cell matches $patterns"
    }
    puts "fence $name: $count cells"
}

set core        [$block getCoreArea]
set spine_south [[[$block findInst u_tile_4] getBBox] yMax]
set spine_north [[[$block findInst u_tile_0] getBBox] yMin]
set fence_south [expr {$spine_south + round($tile_row_halo * $dbu)}]
set fence_north [expr {$spine_north - round($tile_row_halo * $dbu)}]

# Cache port registers, arbiters and credit counters at the east end,
# beside the cache pins. The reply registers stay out of the fence. Packed
# against its edge with the rest, they overflowed global routing there and
# their nets took detours of several hundred um. Left free, the reply data
# and tag registers are placed within 80 um of the cache pins.
set port_fence_west [expr {[$core xMax] - round($port_fence_width * $dbu)}]
fence_units cache_ports [list $port_fence_west $fence_south [$core xMax] $fence_north] {
    {u_spine.g_port\[?\].sent*}
    {u_spine.g_port\[?\].u_arbiter.*}
    {u_spine.g_port\[?\].u_credits.*}
}

# Register block, event counters and the core reset synchronizer at the
# west end, around the keep-out and beside the register and clock pins
set keep_out_east [$core xMin]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        set keep_out_east [$box xMax]
    }
}
set register_fence_east [expr {$keep_out_east + round($register_fence_reach * $dbu)}]
fence_units register_block [list [$core xMin] $fence_south $register_fence_east $fence_north] {
    {u_spine.u_register_port.*}
    {u_spine.u_registers.*}
    {u_spine.u_counters.*}
    {u_spine.u_core_reset_sync.*}
}

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

# The port strips are blocked while the spine is placed, because the
# placer otherwise spreads spine logic into them through the channel rows.
# Only the SM port buffers go there.
set strip_height [expr {round($port_strip * $dbu)}]
set strip_blockages {}
foreach strip [list [list [$core yMin] [expr {[$core yMin] + $strip_height}]] \
                    [list [expr {[$core yMax] - $strip_height}] [$core yMax]]] {
    lassign $strip south north
    lappend strip_blockages [odb::dbBlockage_create $block [$core xMin] $south [$core xMax] $north]
}

global_placement -timing_driven -density $place_density

foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] scan_chains.tcl]

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Every switching port gets a buffer. The SM ports' buffers land in the
# port strip straight across from their die pins and tile pins.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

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

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# Where the spine's units landed, west to east
set channel [open $reports/spine_units.rpt w]
foreach unit {u_spine.u_core_reset_sync u_spine.u_register_port u_spine.u_registers u_spine.u_counters
              u_spine.u_drain u_spine.g_port u_spine.g_port[0].u_arbiter u_spine.g_port[1].u_arbiter
              u_spine.g_port[0].sent u_spine.g_port[1].sent u_spine.g_port[0].u_reply u_spine.g_port[1].u_reply} {
    set count 0
    set sum_x 0.0
    set min_x 1e9
    set max_x -1e9
    foreach inst [$block getInsts] {
        if {[string first $unit [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
        set sum_x [expr {$sum_x + $x}]
        set min_x [expr {min($min_x, $x)}]
        set max_x [expr {max($max_x, $x)}]
        incr count
    }
    if {$count} {
        puts $channel [format "%-32s %6d cells  x mean %7.1f  from %7.1f to %7.1f um" \
            $unit $count [expr {$sum_x / $count}] $min_x $max_x]
    }
}
close $channel

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
write_verilog $env(FLOW_OUTPUT).v
