# ==============================================================
# scan_link_slacks.tcl  Hold slack at every tile scan input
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
    return [require_input $path "SCAN LINK FAIL"]
}

# flat: all eight tiles in the routed top, extracted
# extracted, global, placement: the tile alone on its final database
set view [setting SCAN_LINK_VIEW flat]
if {$view ni {flat extracted global placement}} {
    puts "SCAN LINK FAIL: SCAN_LINK_VIEW must be flat, extracted, global or placement, not $view"
    exit 1
}
set output [setting SCAN_LINK_OUT build/own_checks/scan_links/$view.txt]
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

source flow/common/platform.tcl

# --------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------

# A speed grade has constraints and build folders of its own
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
if {$view eq "flat"} {
    set top_netlist  [require [setting FLAT_TOP_NETLIST  build/wmc_top/7_final.v]]
    set top_spef     [require [setting FLAT_TOP_SPEF     build/wmc_top/7_final.spef]]
    set tile_netlist [require [setting FLAT_TILE_NETLIST build/wmc_tile$grade/7_final.v]]
    set tile_spef    [require [setting FLAT_TILE_SPEF    build/wmc_tile$grade/7_final.spef]]
    set sdc          [require constraints/wmc_top$grade.shift.sdc]
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [platform_libs FF] {
        read_liberty $lib
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -hier wmc_top
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
} else {
    set database  [require [setting SCAN_LINK_DATABASE build/wmc_tile$grade/7_final.odb]]
    set tile_spef [require [setting FLAT_TILE_SPEF     build/wmc_tile$grade/7_final.spef]]
    set sdc       [require constraints/wmc_tile$grade.shift.sdc]
    read_db $database
    foreach lib [platform_libs FF] {
        read_liberty $lib
    }
    source flow/common/parasitics.tcl
    source flow/wmc_tile/settings.tcl
    switch $view {
        extracted {
            read_spef $tile_spef
        }
        global {
            # Settings of the tile's route stage
            set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                -clock $min_routing_layer-$max_routing_layer
            set_global_routing_layer_adjustment M2 $m2_adjustment
            set_global_routing_layer_adjustment M3-$max_routing_layer $upper_adjustment
            global_route
            estimate_parasitics -global_routing
        }
        placement {
            estimate_parasitics -placement
        }
    }
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Slack at every SI pin
# --------------------------------------------------------------

# One line a pin: tile instance (or "alone"), flop, hold slack in ps.
# An endpoint with no hold check is written as "untimed".
set scopes [expr {$view eq "flat" ? $tiles : {alone}}]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# $view hold at FF in shift: $sdc"
set count 0
set untimed 0
foreach scope $scopes {
    set pattern [expr {$scope eq "alone" ? "*" : "$scope/*"}]
    foreach cell [get_cells -filter "ref_name =~ SDFH*" $pattern] {
        set name [get_full_name $cell]
        if {$scope ne "alone"} {
            set name [string range $name [string length $scope/] end]
        }
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
        if {[llength $pin] != 1} {
            puts "SCAN LINK FAIL: no SI pin on $name"
            exit 1
        }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack untimed
            incr untimed
        } else {
            set slack [format %.3f $slack]
        }
        puts $channel "$scope $name $slack"
        incr count
    }
}
close $channel

if {$count == 0} {
    puts "SCAN LINK FAIL: no scan flop found"
    exit 1
}
puts "scan links $view: $count SI pins, $untimed untimed, written to $output"
exit 0
