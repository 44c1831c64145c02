# ==============================================================
# hold_classes.tcl  Hold buffers by class, with slack before repair
# ==============================================================

set root  [file dirname [file dirname [file normalize [info script]]]]
set level $env(HOLD_LEVEL)
source [file join $root flow $level settings.tcl]
if {$level eq "wmc_top"} {
    source [file join $root flow wmc_top corners.tcl]
} else {
    source [file join $root flow common corners.tcl]
}
source [file join $root flow common constraints.tcl]

read_db $env(FLOW_INPUT).odb
set clock_tree_built 1
read_constraints $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
if {$level eq "wmc_top"} {
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source [file join $root flow common parasitics.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_margin [expr {[info exists scan_hold_margin] ? $scan_hold_margin : $hold_margin}]

# The database escapes brackets in names, the timer's reports do not
proc plain {name} {
    return [string map {\\ {}} $name]
}
foreach inst [$block getInsts] {
    set instance_named([plain [$inst getName]]) $inst
}

# --------------------------------------------------------------
# Hold buffers and the pins they serve
# --------------------------------------------------------------

# The repair names every buffer it adds for hold holdN, and nothing else
# in the flow uses that prefix
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set hold_buffers [$inst getName] $inst
    }
}
if {[dict size $hold_buffers] == 0} {
    puts "HOLD CLASSES FAIL: no hold buffer in $env(FLOW_INPUT).odb"
    exit 1
}

# Loads of a net, seen through hold buffers, by name
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::hold_buffers [$inst getName]]} {
            lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

set loads_of_buffer {}
set area_of_buffer {}
dict for {name inst} $hold_buffers {
    dict set loads_of_buffer $name [lsort -unique [net_loads [[$inst findITerm Y] getNet]]]
    set master [$inst getMaster]
    dict set area_of_buffer $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# --------------------------------------------------------------
# Timing without the hold buffers
# --------------------------------------------------------------

# remove_buffers without a list strips every buffer, the clock tree
# too, so the list is checked before the call and the counts after it
set names [dict keys $hold_buffers]
if {[llength $names] != [dict size $hold_buffers] || [llength $names] == 0} {
    puts "HOLD CLASSES FAIL: empty buffer list"
    exit 1
}
proc count_insts {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set instances_before [llength [$block getInsts]]
set clock_buffers_before [count_insts {^clkbuf}]
remove_buffers [get_cells $names]
set left [count_insts {^hold[0-9]+$}]
set removed [expr {$instances_before - [llength [$block getInsts]]}]
if {$left > 0 || $removed != [llength $names] || [count_insts {^clkbuf}] != $clock_buffers_before} {
    puts "HOLD CLASSES FAIL: $removed instances removed for [llength $names] hold buffers, $left left"
    exit 1
}
estimate_parasitics -placement

# Worst hold path through a pin at one corner: {slack startpoint endpoint}
proc worst_path {corner pin} {
    utl::redirectStringBegin
    report_checks -path_delay min -corner $corner -format full -through [sta::find_pin $pin] -digits 2
    set text [utl::redirectStringEnd]
    if {[regexp {No paths found} $text]} {
        return [list $::bound {} {}]
    }
    # The end is the last pin before the arrival time
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] ||
        ![regexp {[\^v] (\S+) \([^\n]*\n[^\n]*data arrival time} $text -> end] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts "HOLD CLASSES FAIL: no path read through $pin at $corner"
        exit 1
    }
    return [list $slack $start $end]
}

# --------------------------------------------------------------
# Class of each load
# --------------------------------------------------------------

# The side of a path's end: a port, a tile pin or the level's own cells
proc side {name} {
    if {[info exists ::instance_named($name)]} {
        set inst $::instance_named($name)
    } elseif {[string first / $name] > 0} {
        set inst $::instance_named([file dirname $name])
    } else {
        return port
    }
    if {[[$inst getMaster] isBlock]} {
        return tile
    }
    return [expr {$::level eq "wmc_tile" ? "tile" : "spine"}]
}

# The leaf is the net on a register's clock pin, the group the clock
# gate above it through the tree's buffers, or the root
proc gate_group {net} {
    global group_of_net
    if {[info exists group_of_net($net)]} {
        return $group_of_net($net)
    }
    set group root
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set group [$inst getName]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set group [gate_group [[$inst findITerm A] getNet]]
            }
        }
    }
    set group_of_net($net) $group
    return $group
}

proc clock_relation {start end} {
    if {[string first / $end] < 0} {
        return "output port"
    }
    set start_inst [expr {[info exists ::instance_named($start)] ? $::instance_named($start) : ""}]
    set end_inst $::instance_named([file dirname $end])
    if {$start_inst eq "" && [string first / $start] < 0} {
        return "input port"
    }
    if {$start_inst eq ""} {
        set start_inst $::instance_named([file dirname $start])
    }
    if {[[$start_inst getMaster] isBlock]} {
        return "tile pin to register"
    }
    if {[[$end_inst getMaster] isBlock]} {
        return "register to tile pin"
    }
    set launch  [[$start_inst findITerm CLK] getNet]
    set capture [[$end_inst findITerm CLK] getNet]
    if {$launch eq $capture} {
        return "same leaf"
    }
    if {[gate_group $launch] eq [gate_group $capture]} {
        return "other leaf, same gate group"
    }
    return "other gate group"
}

set bound 40
set load_class {}
set load_relation {}
dict for {name loads} $loads_of_buffer {
    foreach load $loads {
        if {[dict exists $load_class $load]} {
            continue
        }
        lassign [worst_path fast $load] fast start end
        lassign [worst_path slow $load] slow
        set slack_at(fast,$load) $fast
        set slack_at(slow,$load) $slow
        if {$end eq ""} {
            dict set load_class $load "untimed"
            dict set load_relation $load "untimed"
            continue
        }
        set pin [file tail $end]
        if {$pin eq "SI" || [string match scan_in* $pin]} {
            set kind scan
        } elseif {$pin eq "SE" || $pin eq "scan_en"} {
            set kind "scan enable"
        } else {
            set kind functional
        }
        set from [side $start]
        set to   [side $end]
        if {$level eq "wmc_tile" && $from eq "tile" && $to eq "tile"} {
            set class [expr {$kind eq "scan" ? "scan QN to SI" : $kind}]
        } else {
            set class "$from to $to, $kind"
        }
        dict set load_class $load $class
        dict set load_relation $load [clock_relation $start $end]
        set load_start($load) $start
    }
}

# Each buffer goes to the most common class of the loads behind it
set count_of_class {}
set area_of_class {}
dict for {name loads} $loads_of_buffer {
    set classes {}
    foreach load $loads {
        dict incr classes [dict get $load_class $load]
    }
    set best "no load"
    set most 0
    dict for {class count} $classes {
        if {$count > $most} {
            set best $class
            set most $count
        }
    }
    set area [dict get $area_of_buffer $name]
    dict incr count_of_class $best
    if {![dict exists $area_of_class $best]} {
        dict set area_of_class $best 0.0
    }
    dict set area_of_class $best [expr {[dict get $area_of_class $best] + $area}]
}

# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------

set report [open $env(HOLD_REPORT) w]
proc out {line} {
    puts $line
    puts $::report $line
}
proc margin_of {class} {
    return [expr {[string match *scan* $class] ? $::scan_margin : $::hold_margin}]
}

out "level $level, database $env(FLOW_INPUT).odb"
out "hold margin $hold_margin ps, scan margin $scan_margin ps, slacks capped at $bound ps"
out "hold buffers [dict size $hold_buffers], all removed for the slacks below"
out ""
out [format "%-30s %7s %8s %6s %7s %7s %6s %8s %8s %8s" class buffers "um2" loads \
    "FF<mar" "SS<mar" "FF<0" "worst FF" "worst SS" "mean FF"]
set total_buffers 0
set total_area 0.0
foreach class [lsort [dict keys $count_of_class]] {
    set loads 0
    set fast_below 0
    set slow_below 0
    set fast_failing 0
    set worst_fast $bound
    set worst_slow $bound
    set sum 0.0
    dict for {load load_class_name} $load_class {
        if {$load_class_name ne $class} {
            continue
        }
        incr loads
        set fast $slack_at(fast,$load)
        set slow $slack_at(slow,$load)
        set sum [expr {$sum + $fast}]
        if {$fast < [margin_of $class]} { incr fast_below }
        if {$slow < [margin_of $class]} { incr slow_below }
        if {$fast < 0} { incr fast_failing }
        set worst_fast [expr {min($worst_fast, $fast)}]
        set worst_slow [expr {min($worst_slow, $slow)}]
    }
    set count [dict get $count_of_class $class]
    set area [dict get $area_of_class $class]
    incr total_buffers $count
    set total_area [expr {$total_area + $area}]
    out [format "%-30s %7d %8.1f %6d %7d %7d %6d %8.1f %8.1f %8.1f" $class $count $area $loads \
        $fast_below $slow_below $fast_failing $worst_fast $worst_slow [expr {$loads ? $sum / $loads : 0}]]
}
out [format "%-30s %7d %8.1f" total $total_buffers $total_area]

# Loads by where the path's two clock pins sit in the tree
out ""
out [format "%-30s %-28s %6s %7s %8s %8s" class "clock pins" loads "FF<mar" "worst FF" "mean FF"]
foreach class [lsort [dict keys $count_of_class]] {
    set groups {}
    dict for {load load_class_name} $load_class {
        if {$load_class_name eq $class} {
            dict lappend groups [dict get $load_relation $load] $load
        }
    }
    foreach relation [lsort [dict keys $groups]] {
        set loads [dict get $groups $relation]
        set below 0
        set worst $bound
        set sum 0.0
        foreach load $loads {
            set fast $slack_at(fast,$load)
            if {$fast < [margin_of $class]} { incr below }
            set worst [expr {min($worst, $fast)}]
            set sum [expr {$sum + $fast}]
        }
        out [format "%-30s %-28s %6d %7d %8.1f %8.1f" $class $relation [llength $loads] $below $worst \
            [expr {$sum / [llength $loads]}]]
    }
}

# Input-port loads by the port's bus
out ""
out [format "%-30s %6s %7s %7s %8s %8s" "input bus" loads "FF<mar" "SS<mar" "worst FF" "worst SS"]
set buses {}
dict for {load load_class_name} $load_class {
    if {[string match "port to *" $load_class_name]} {
        regsub {\[[0-9]+\]$} $load_start($load) {} bus
        dict lappend buses $bus $load
    }
}
foreach bus [lsort [dict keys $buses]] {
    set fast_below 0
    set slow_below 0
    set worst_fast $bound
    set worst_slow $bound
    foreach load [dict get $buses $bus] {
        if {$slack_at(fast,$load) < $hold_margin} { incr fast_below }
        if {$slack_at(slow,$load) < $hold_margin} { incr slow_below }
        set worst_fast [expr {min($worst_fast, $slack_at(fast,$load))}]
        set worst_slow [expr {min($worst_slow, $slack_at(slow,$load))}]
    }
    out [format "%-30s %6d %7d %7d %8.1f %8.1f" $bus [llength [dict get $buses $bus]] $fast_below $slow_below \
        $worst_fast $worst_slow]
}

# Spread of the scan-input slack, which sets how many links a margin buys
out ""
out "scan-input loads by hold slack at FF before repair"
set previous ""
foreach edge {-20 -10 -5 0 2 4 6 8 10 12 15 20 40} {
    set count 0
    dict for {load load_class_name} $load_class {
        if {[string match *scan* $load_class_name]} {
            set fast $slack_at(fast,$load)
            if {($previous eq "" || $fast >= $previous) && $fast < $edge} {
                incr count
            }
        }
    }
    out [format "  %6s to %4s ps  %6d" [expr {$previous eq "" ? "below" : $previous}] $edge $count]
    set previous $edge
}
# Worst path of each class at the corner that misses most
foreach class [lsort [dict keys $count_of_class]] {
    set worst_load ""
    set worst $bound
    foreach corner {fast slow} {
        dict for {load load_class_name} $load_class {
            if {$load_class_name eq $class && $slack_at($corner,$load) < $worst} {
                set worst $slack_at($corner,$load)
                set worst_load $load
                set worst_corner $corner
            }
        }
    }
    if {$worst_load eq ""} {
        continue
    }
    utl::redirectStringBegin
    report_checks -path_delay min -corner $worst_corner -format full_clock_expanded \
        -through [sta::find_pin $worst_load] -digits 1
    set text [utl::redirectStringEnd]
    out ""
    out "worst path of $class, through $worst_load at $worst_corner"
    out $text
}
close $report
puts "HOLD CLASSES PASS: [dict size $hold_buffers] buffers in [dict size $count_of_class] classes"
