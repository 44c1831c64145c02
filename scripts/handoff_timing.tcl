# ==============================================================
# handoff_timing.tcl  Timing reports of one hand-off level
# ==============================================================

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/timing_report.tcl

proc require {path} {
    return [require_input $path "HANDOFF TIMING FAIL"]
}

set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set folder  $::env(HANDOFF_FOLDER)
set view    [string tolower $corner]
set netlist [require $folder/$level/$level.v]
set spef    [require $folder/$level/${level}_$view.spef]
set sdc     [require $folder/$level/$level.$mode.sdc]
set report  $folder/timing/$level.$mode.$corner.rpt

# --------------------------------------------------------------
# Libraries of the corner, the tile's view at the top
# --------------------------------------------------------------

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [platform_libs $corner] {
    read_liberty $lib
}
if {$level eq "wmc_top"} {
    read_lef [require $folder/wmc_tile/wmc_tile.lef]
    read_liberty [require $folder/wmc_tile/wmc_tile_$view.lib]
}

# --------------------------------------------------------------
# Netlist, parasitics and constraints
# --------------------------------------------------------------

read_verilog $netlist
link_design $level
read_spef $spef

# The port budgets count from the mean register clock arrival, which the
# SDC measures only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

# Setup at SS and hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
set label [expr {$corner eq "SS" ? "setup" : "hold"}]

set slack [sta::worst_slack_cmd $check]
set violators [sta::endpoint_violation_count $check]
set summary [format "%s %s %s at %s: worst slack %.1f ps, %d failing endpoints" \
    $level $mode $label $corner [sta::time_sta_ui $slack] $violators]
write_timing_report $report "$level $mode $label at $corner: netlist $netlist, SPEF $spef, SDC $sdc" $check $summary
puts $summary
exit 0
