# ==============================================================
# flat_timing.tcl  Flat timing of the top and its tiles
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
    return [require_input $path "FLAT TIMING FAIL"]
}

set corner [setting FLAT_CORNER SS]
set mode   [setting FLAT_MODE func]
if {$corner ni {SS FF}} {
    puts "FLAT TIMING FAIL: FLAT_CORNER must be SS or FF, not $corner"
    exit 1
}
if {$mode ni {func shift}} {
    puts "FLAT TIMING FAIL: FLAT_MODE must be func or shift, not $mode"
    exit 1
}

# A speed grade has constraints and build folders of its own
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
set top_netlist  [require [setting FLAT_TOP_NETLIST  build/wmc_top/7_final.v]]
set top_spef     [require [setting FLAT_TOP_SPEF     build/wmc_top/7_final.spef]]
set tile_netlist [require [setting FLAT_TILE_NETLIST build/wmc_tile$grade/7_final.v]]
set tile_spef    [require [setting FLAT_TILE_SPEF    build/wmc_tile$grade/7_final.spef]]
set sdc          [require constraints/wmc_top$grade.$mode.sdc]

# --------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------

source flow/common/platform.tcl

# The router and openroad build a database and need the physical views
if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}
foreach lib [platform_libs $corner] {
    read_liberty $lib
}

# --------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist

# A database keeps the tile instances only when linked with -hier, and
# read_spef -path needs them
if {[info commands read_lef] ne ""} {
    link_design -hier wmc_top
} else {
    link_design wmc_top
}

set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# The SDC places its port budgets against the mean register clock arrival,
# which it measures only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

# Setup at SS and hold at FF, unless FLAT_CHECK names the other check
set label [setting FLAT_CHECK [expr {$corner eq "SS" ? "setup" : "hold"}]]
if {$label ni {setup hold}} {
    puts "FLAT TIMING FAIL: FLAT_CHECK must be setup or hold, not $label"
    exit 1
}
set check [expr {$label eq "setup" ? "max" : "min"}]
set suffix [expr {$label eq ($corner eq "SS" ? "setup" : "hold") ? "" : ".$label"}]

report_parasitic_annotation -report_unannotated
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_tns -$check -digits 1

set slack [sta::worst_slack_cmd $check]
set violators [sta::endpoint_violation_count $check]
set summary [format "flat %s %s at %s: worst slack %.1f ps, %d failing endpoints" \
    $mode $label $corner [sta::time_sta_ui $slack] $violators]

# Hand-off reports, when a folder is named for them
set reports [setting FLAT_REPORTS ""]
if {$reports ne ""} {
    write_timing_report $reports/flat.$mode.$corner$suffix.rpt \
        "flat $mode $label at $corner: $top_netlist, $top_spef, $tile_netlist, $tile_spef in u_tile_0 to u_tile_7, $sdc" \
        $check $summary
}
puts $summary

# --------------------------------------------------------------
# Tile pin budgets
# --------------------------------------------------------------

source scripts/tile_pin_budgets.tcl

if {$pin_budget_misses} {
    puts "FLAT TIMING FAIL: $mode $label at $corner, $pin_budget_misses tile pins below their budget"
}
if {$slack < 0} {
    puts "FLAT TIMING FAIL: $mode $label at $corner"
}
if {$slack < 0 || $pin_budget_misses} {
    exit 1
}
puts "FLAT TIMING PASS: $mode $label at $corner"
exit 0
