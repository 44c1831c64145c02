# ==============================================================
# hold_views.tcl  Clock means and hold slacks of one view
# ==============================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/timing_report.tcl

proc require {path} {
    return [require_input $path "HOLD VIEW FAIL"]
}

proc fail {message} {
    puts "HOLD VIEW FAIL: $message"
    exit 1
}

# flat: both netlists in one, with every SPEF
# top: the routed top on its database, the tile by its timing views
# tile: the routed tile on its database
set view    [setting HOLD_VIEW flat]
set corner  [setting HOLD_CORNER FF]
set mode    [setting HOLD_MODE func]
set reading [setting HOLD_READING stage]
if {$view ni {flat top tile}} {
    fail "HOLD_VIEW must be flat, top or tile, not $view"
}
if {$corner ni {SS FF}} {
    fail "HOLD_CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
    fail "HOLD_MODE must be func or shift, not $mode"
}
if {$reading ni {stage extracted corner}} {
    fail "HOLD_READING must be stage, extracted or corner, not $reading"
}
if {$view eq "flat"} {
    set reading corner
}
set output [setting HOLD_OUT build/own_checks/hold_views/$view.$reading.$mode.$corner.txt]
set margin [setting HOLD_MARGIN 3]
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

source flow/common/platform.tcl

# --------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------

# The SDC takes the register nearest the mean clock arrival over the
# corners loaded as its reference, so a level alone is read three ways:
#   stage      slow and fast in one session, the SDC ahead of the SPEF,
#              as the level's route and final stages read it
#   extracted  slow and fast in one session, the SPEF ahead of the SDC
#   corner     the corner alone, the SPEF ahead of the SDC, as flat
# A speed grade has constraints and build folders of its own
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
if {$view eq "flat"} {
    set top_netlist  [require [setting FLAT_TOP_NETLIST  build/wmc_top/7_final.v]]
    set top_spef     [require [setting FLAT_TOP_SPEF     build/wmc_top/7_final.spef]]
    set tile_netlist [require [setting FLAT_TILE_NETLIST build/wmc_tile$grade/7_final.v]]
    set tile_spef    [require [setting FLAT_TILE_SPEF    build/wmc_tile$grade/7_final.spef]]
    set sdc          [require constraints/wmc_top$grade.$mode.sdc]
    set sources      "$top_netlist, $top_spef, $tile_netlist, $tile_spef in u_tile_0 to u_tile_7"
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [platform_libs $corner] {
        read_liberty $lib
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -hier wmc_top
    proc read_parasitics {} {
        read_spef $::top_spef
        foreach tile $::tiles {
            read_spef -path $tile $::tile_spef
        }
    }
} else {
    set level    wmc_$view
    set layout   build/$level$grade
    if {$view eq "top"} {
        set layout [setting HOLD_TOP_LAYOUT $layout]
    }
    set database [require [setting HOLD_DATABASE $layout/7_final.odb]]
    set spef     [require [setting HOLD_SPEF     $layout/7_final.spef]]
    set sdc      [require constraints/$level$grade.$mode.sdc]
    set sources  "$database, $spef"
    set tile_views {}
    if {$view eq "top"} {
        foreach name {ss ff} {
            set path [setting HOLD_TILE_VIEW_[string toupper $name] build/wmc_tile$grade/wmc_tile_$name.lib]
            dict set tile_views $name [require $path]
        }
    }
    if {$reading ne "corner"} {
        source flow/common/corners.tcl
        read_db $database
        if {$view eq "top"} {
            read_liberty -corner slow [dict get $tile_views ss]
            read_liberty -corner fast [dict get $tile_views ff]
            append sources ", [dict get $tile_views ss], [dict get $tile_views ff]"
        }
        proc read_parasitics {} {
            foreach scene {slow fast} {
                read_spef -corner $scene $::spef
            }
        }
    } else {
        read_db $database
        foreach lib [platform_libs $corner] {
            read_liberty $lib
        }
        if {$view eq "top"} {
            read_liberty [dict get $tile_views [string tolower $corner]]
            append sources ", [dict get $tile_views [string tolower $corner]]"
        }
        proc read_parasitics {} {
            read_spef $::spef
        }
    }
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# The SDC places its port budgets against the mean register clock
# arrival, which it measures only once the tree is marked as built
set ::clock_tree_built 1
if {$reading ne "stage"} {
    read_parasitics
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] end]
if {$reading eq "stage"} {
    read_parasitics
}

report_parasitic_annotation -report_unannotated

set scene_options {}
if {$reading ne "corner"} {
    set scene_options [list -scene [expr {$corner eq "SS" ? "slow" : "fast"}]]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# $view $mode at $corner, $reading reading: $sources, $sdc"
puts $channel "reference [get_full_name $reference]"

# --------------------------------------------------------------
# Mean register clock arrival
# --------------------------------------------------------------

# As the sign-off helper counts it: rising-edge registers of clk,
# midway between early and late arrival, without clock gates. Flat,
# the tile registers count by tile, the rest as the spine.
proc mid_arrival {pin} {
    with_output_to_variable text [list report_arrival {*}$::scene_options -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
        continue
    }
    set drives_clock 0
    foreach output_pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output_pin is_clock]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    set scope [lindex [split [get_full_name $pin] /] 0]
    if {$view eq "tile"} {
        set scope tile
    } elseif {$scope ni $tiles} {
        set scope spine
    }
    dict lappend arrivals $scope [mid_arrival $pin]
}
if {![dict size $arrivals]} {
    fail "no register of clk"
}
set all {}
foreach scope [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $scope]
    puts $channel [format "mean %-8s %9.3f %6d" $scope \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    lappend all {*}$values
}
puts $channel [format "mean %-8s %9.3f %6d" all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]

# --------------------------------------------------------------
# Hold slacks at FF
# --------------------------------------------------------------

if {$corner eq "FF"} {
    set worst [find_timing_paths {*}$scene_options -path_delay min -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $worst]} {
        fail "no hold path"
    }
    set worst [lindex $worst 0]
    puts $channel [format "worst %.3f %s" [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]

    # Every endpoint under the repair margin
    set ends [find_timing_paths {*}$scene_options -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin]
    puts $channel "margin $margin [llength $ends]"
    foreach end $ends {
        puts $channel [format "under %.3f %s" [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }

    # Endpoints reached from the core clock's cache and scan inputs
    # (scan_in[34] feeds the register port's chain)
    if {$view ne "tile"} {
        set inputs {}
        foreach port [get_ports -filter "direction == input" {cache* scan_in*}] {
            if {[get_full_name $port] ne "scan_in\[34\]"} {
                lappend inputs $port
            }
        }
        if {![llength $inputs]} {
            fail "no cache or scan input"
        }
        set ends [find_timing_paths {*}$scene_options -from $inputs -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no hold path from the cache and scan inputs"
        }
        foreach end $ends {
            puts $channel [format "port %.3f %s %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}
close $channel
puts "hold view $view $mode at $corner, $reading reading: written to $output"
exit 0
