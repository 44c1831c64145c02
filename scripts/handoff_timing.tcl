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
set sdc     [require $folder/$level/$level.$mode.$view.sdc]
set reports $folder/timing/$level.$mode.$corner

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

# The hand-off SDC stands alone, with its port delays against the ideal
# clock edge of this corner, so the tree only needs to be propagated
read_sdc $sdc
set_propagated_clock [all_clocks]

# The checks that the sign-off times besides setup and hold
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

# Setup and hold at every corner, each in a report of its own. The last
# line holds both worst slacks to a thousandth of a ps for the comparison
# with the sign-off.
set worst {}
foreach check {max min} label {setup hold} {
    set slack [sta::worst_slack_cmd $check]
    set violators [sta::endpoint_violation_count $check]
    set summary [format "%s %s %s at %s: worst slack %.1f ps, %d failing endpoints" \
        $level $mode $label $corner [sta::time_sta_ui $slack] $violators]
    write_timing_report $reports.$label.rpt "$level $mode $label at $corner: netlist $netlist, SPEF $spef, SDC $sdc" \
        $check $summary
    puts $summary
    lappend worst $label [format %.3f [sta::time_sta_ui $slack]]
}
puts "handoff slack $level $mode $corner $worst"
exit 0
