# ==============================================================
# apply.tcl  Netlist patch applied to the routed top
# ==============================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir wmc_top settings.tcl]
source [file join $flow_dir wmc_top corners.tcl]
source [file join $flow_dir common constraints.tcl]
source [file join [file dirname [info script]] hold_wiring.tcl]

read_db $env(FLOW_INPUT).odb
set clock_tree_built 1
read_constraints $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir common parasitics.tcl]

set reports $env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set start_time [clock seconds]

# --------------------------------------------------------------
# Start cells locked
# --------------------------------------------------------------

# Every cell of the start stays where it is. Its status is put back
# before the results are written, so the placement reads as before.
set start_status {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED}} {
        dict set start_status $inst $status
        $inst setPlacementStatus LOCKED
    }
}

# --------------------------------------------------------------
# Netlist patch
# --------------------------------------------------------------

# The patch names objects as the routed netlist prints them, without
# the escapes that the database keeps in instance names
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ {}} [$net getName]] $net
}

set new_insts {}
set new_nets  {}
set touched   {}
set channel [open $env(FLOW_PATCH)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} {
        continue
    }
    set where "$env(FLOW_PATCH):$line_number"
    switch -- [lindex $words 0] {
        net {
            lassign $words - name
            if {[dict exists $net_by_name $name]} {
                error "$where: net $name exists"
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            dict set net_by_name $name $net
            dict set touched $net 1
            lappend new_nets $net
        }
        cell {
            lassign $words - name master_name
            if {[dict exists $inst_by_name $name]} {
                error "$where: cell $name exists"
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "$where: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
            dict set inst_by_name $name $inst
            lappend new_insts $inst
        }
        pin {
            lassign $words - name pin_name net_name
            if {![dict exists $inst_by_name $name] || ![dict exists $net_by_name $net_name]} {
                error "$where: no cell $name or net $net_name"
            }
            set net [dict get $net_by_name $net_name]
            set iterm [[dict get $inst_by_name $name] findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "$where: $name has no pin $pin_name"
            }
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                $iterm disconnect
                dict set touched $old_net 1
            }
            $iterm connect $net
            dict set touched $net 1
        }
        default {
            error "$where: unknown record [lindex $words 0]"
        }
    }
}
close $channel

set touched [dict keys $touched]
foreach net $touched {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        error "patch touches [$net getName], a [$net getSigType] net"
    }
}
puts "patch: [llength $new_insts] cells, [llength $new_nets] nets added, [llength $touched] nets touched"

set channel [open $reports/eco_nets.rpt w]
foreach net $touched {
    puts $channel [expr {$net in $new_nets ? "new     " : "touched "}][$net getName]
}
close $channel

# --------------------------------------------------------------
# New cells in the register fence
# --------------------------------------------------------------

# The fence is exclusive, so a cell outside its group would be pushed
# out past the east edge by the legalizer
set fence [$block findRegion register_block]
set fence_box [lindex [$fence getBoundaries] 0]
set fence_group [lindex [$fence getGroups] 0]
foreach inst $new_insts {
    $fence_group addInst $inst
}

# Each new cell starts at the mean of the centroids of its nets' placed
# pins, taken again over a few passes for cells that drive only new cells.
# Nets of more than a few pins (the counter clears) are left out where the
# cell has others, so that a clear gate stands between its flop and the
# adder output that it gates.
proc pin_centroid {inst} {
    # A tap on a flop's output stands by the flop, so that the flop's
    # own paths see little more wire
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [[$driver getMaster] isSequential]
                && [$driver getPlacementStatus] ne "NONE"} {
                set box [$driver getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set centroids {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set boxes {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lappend boxes [$other_inst getBBox]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count} {
            lappend centroids [expr {[llength [$net getITerms]] > 4}] \
                [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
    foreach wide {0 1} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {fanout x y} $centroids {
            if {$fanout <= $wide} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
    return {}
}

set unplaced $new_insts
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set point [pin_centroid $inst]
        if {![llength $point]} {
            lappend left $inst
            continue
        }
        set master [$inst getMaster]
        set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$fence_box xMin]), \
                         [$fence_box xMax] - [$master getWidth])}]
        set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$fence_box yMin]), \
                         [$fence_box yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "no placed pin near [[lindex $unplaced 0] getName]"
}

# --------------------------------------------------------------
# Fill cleared and new cells legalized
# --------------------------------------------------------------

# Fill and decap in the fence make way while the new cells are legalized.
# Those that no new cell overlaps come back under their own names.
set cleared {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$fence_box xMin] || [$box xMin] >= [$fence_box xMax]
        || [$box yMax] <= [$fence_box yMin] || [$box yMin] >= [$fence_box yMax]} {
        continue
    }
    lappend cleared [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
        [dict get $start_status $inst]]
    dict unset start_status $inst
    odb::dbInst_destroy $inst
}

# Touched nets are routed anew, and every other routed net is held
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set hold_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend hold_nets $net
    }
}

# Fill stood where held M2 wires pass over, and a new cell there can find
# the via spots on its pins shut by them (DRT-0073), or too few left for
# its pins to share. Such a cell gets a blockage on its site and is
# legalized again.
set spans [m2_spans $hold_nets $fence_box]
set tracks {}
foreach y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M2]] getGridY] {
    if {$y >= [$fence_box yMin] && $y <= [$fence_box yMax]} {
        lappend tracks $y
    }
}
set tracks [lsort -integer -unique $tracks]
set access_clearance 40

# New cells keep two sites apart, because the vias of two abutting pins
# compete for the few M2 tracks that held wiring leaves over a new cell
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
set_placement_padding -instances [get_cells $new_names] -left 2 -right 2

set blockages {}
for {set pass 1} {$pass <= 30} {incr pass} {
    detailed_placement
    set shut {}
    set shut_pins {}
    foreach inst $new_insts {
        set pins [blocked_pins $inst $spans $tracks $access_clearance]
        if {[llength $pins]} {
            lappend shut $inst
            lappend shut_pins [$inst getName]/[join $pins ,]
        }
    }
    puts "legalization $pass: [llength $shut] cells with a pin shut in [lrange $shut_pins 0 4]"
    if {![llength $shut]} {
        break
    }
    foreach inst $shut {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $shut]} {
    error "[llength $shut] new cells have a pin shut in by held wiring"
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence_box xMin] || [$box xMax] > [$fence_box xMax]
        || [$box yMin] < [$fence_box yMin] || [$box yMax] > [$fence_box yMax]} {
        error "[$inst getName] was legalized outside the register fence"
    }
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set channel [open $reports/eco_fill_removed.rpt w]
set restored 0
set removed 0
foreach record $cleared {
    lassign $record name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set overlap 0
    if {[dict exists $new_spans $y]} {
        foreach span [dict get $new_spans $y] {
            if {[lindex $span 0] < $x + [$master getWidth] && $x < [lindex $span 1]} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        puts $channel "$name $master_name"
        incr removed
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
close $channel
puts "fill: $removed removed, $restored put back"

filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.rpt

# --------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------

# The router moves wires that stand in its way, the clock trunks too,
# whatever their wire type. Every net that the patch does not touch is
# held as special wiring meanwhile, which the router takes as fixed metal.
set clock_nets {}
foreach net $hold_nets {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
set held [hold_wiring $hold_nets $clock_nets]
puts "held: [llength $hold_nets] nets, [llength $clock_nets] of them clock nets kept a track clear"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3-$max_routing_layer $upper_adjustment

global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

release_wiring $held

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
check_placement -verbose -report_file_name $reports/eco_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/eco_grid_$net.rpt
}
check_antennas -report_file $reports/eco_antenna.rpt

# The whole layout is checked again with the held wiring back in place
drt::check_drc -output_file $reports/eco_drc.rpt
set channel [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations} {
    error "$violations DRC violations after the ECO (see $reports/eco_drc.rpt)"
}
puts "eco layout: [expr {[clock seconds] - $start_time}] s"

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
write_verilog $env(FLOW_OUTPUT).v

# --------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(FLOW_OUTPUT).spef
foreach corner {slow fast} {
    read_spef -corner $corner $env(FLOW_OUTPUT).spef
}

report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area

# --------------------------------------------------------------
# Timing after the ECO
# --------------------------------------------------------------

# Repair may only resize or buffer new cells and touched nets, and its
# cells would have to be placed and routed again under the hold. It is not
# scripted, so a miss at either corner stops the ECO and removes its
# results, which make would otherwise take as up to date.
set misses 0
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts [format "timing %-4s  setup %7.1f  hold %7.1f" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr misses
    }
}
if {$misses} {
    foreach suffix {odb def v spef} {
        file delete $env(FLOW_OUTPUT).$suffix
    }
    error "timing misses after the ECO (see $reports/eco_setup.rpt and eco_hold.rpt)"
}
