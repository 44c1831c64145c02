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

# The kit's clock gates condition their clock-to-GCLK arcs on
# "(ENA) + (!ENA * SE)". With an enable held at 1 by case analysis, as
# scan_en is in the shift mode, the timer reads that condition as false,
# passes no clock edge through the gate and leaves every register behind
# it untimed. The sessions read a run-time copy of each sequential
# library without that condition on the gates' delay arcs; nothing else
# in the library changes, and a copy with no such arc stops the session.
proc free_gate_clock_arcs {lib folder} {
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set channel [open $lib r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set freed 0
    set arc_type ""
    foreach line $lines {
        if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            set arc_type $type
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set arc_type ""
        }
        if {[string match "combinational*" $arc_type]
            && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
            incr freed
            continue
        }
        lappend kept $line
    }
    if {$freed == 0} {
        puts "HANDOFF TIMING FAIL: no clock gate arc with an enable condition in $lib"
        exit 1
    }
    set channel [open $copy w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "handoff liberty [file tail $lib]: $freed clock gate arcs without their enable condition"
    return $copy
}

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [platform_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [free_gate_clock_arcs $lib $folder/timing/liberty]
    }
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
