# ==============================================================
# handoff_sdc.tcl  Stand-alone hand-off constraints of one corner
# ==============================================================

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/timing_report.tcl

proc require {path} {
    return [require_input $path "HANDOFF SDC FAIL"]
}

proc fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

# A speed grade has constraints and build folders of its own
set grade [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "" ? "_$::env(FLOW_GRADE)" : ""}]
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set layout $::env(HANDOFF_LAYOUT)
set view   [string tolower $corner]
set def    [require $layout/7_final.def]
set spef   [require $folder/$level/${level}_$view.spef]
set committed [require constraints/$level$grade.$mode.sdc]
set work   $::env(HANDOFF_WORK)
set output $folder/$level/$level.$mode.$view.sdc
file mkdir $work/liberty_$view

# --------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------

source flow/common/platform.tcl

# OpenSTA passes no clock edge through a clock gate whose enable or test
# enable is held at 1, which leaves every gated register of the shift mode
# unclocked and moves the mean arrival. The sign-off times them, so the
# sequential libraries are read from copies without that arc condition.
proc open_gates {lib work} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    set copy $work/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return [list $copy $dropped]
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set gate_arcs 0
foreach lib [platform_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        lassign [open_gates $lib $work/liberty_$view] lib dropped
        incr gate_arcs $dropped
    }
    read_liberty $lib
}
if {$gate_arcs == 0} {
    fail "no clock-gate arc condition found in the sequential libraries of $corner"
}
if {$level eq "wmc_top"} {
    read_lef [require $folder/wmc_tile/wmc_tile.lef]
    read_liberty [require $folder/wmc_tile/wmc_tile_$view.lib]
}

# --------------------------------------------------------------
# Layout, parasitics and the committed constraints
# --------------------------------------------------------------

read_def $def
read_spef $spef

# The port budgets count from the mean register clock arrival, which the
# SDC measures only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]

set evaluated $work/$level.$mode.$view.evaluated.sdc
write_sdc -no_timestamp -digits 6 $evaluated

# --------------------------------------------------------------
# Reference arrivals
# --------------------------------------------------------------

# Early and late arrival of the rising clock edge at a register clock pin
proc reference_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $clock]]
    if {![regexp $pattern $text -> early late]} {
        fail "no rising arrival of $clock at $pin"
    }
    return [list $early $late]
}

# --------------------------------------------------------------
# Port delays against the ideal clock edge
# --------------------------------------------------------------

# A delay with a reference pin counts from that pin's clock arrival, the
# late one for a -max delay and the early one for a -min delay, for inputs
# and outputs alike. Written against the clock alone, the same check needs
# the arrival added to an input delay and taken from an output delay.
# A command that write_sdc continues over several lines is kept whole
proc commands {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        lappend found $command
        set command ""
    }
    return $found
}

set lines [commands $evaluated]

set written {}
set references {}
set converted 0
foreach line $lines {
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^set_(input|output)_delay } $line]} {
        if {[string first -reference_pin $line] >= 0} {
            fail "a reference pin outside a port delay: $line"
        }
        lappend written $line
        continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)$} $line -> direction value options]} {
        fail "unread port delay: $line"
    }
    if {![regexp {^(.*?)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $options -> before pin after]} {
        lappend written $line
        continue
    }
    set options "$before$after"
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        fail "a reference pin without a clock: $line"
    }
    if {[regexp {\-clock_fall|\-network_latency_included|\-source_latency_included} $options]} {
        fail "an option that the conversion does not cover: $line"
    }
    if {![dict exists $references $clock,$pin]} {
        dict set references $clock,$pin [reference_arrival $clock $pin]
    }
    lassign [dict get $references $clock,$pin] early late
    set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
    set plain [string trim [regsub -all -- {-(?:min|max)\M ?} $options {}]]
    if {[llength $sides] == 0} {
        set sides {-min -max}
    } elseif {[llength $sides] > 1} {
        fail "both -min and -max on one line: $line"
    }
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        lappend written [format "set_%s_delay %.6f %s %s" $direction $delay $side $plain]
        incr converted
    }
}
if {$converted == 0} {
    fail "no port delay with a reference pin in $committed"
}

# --------------------------------------------------------------
# Stand-alone file
# --------------------------------------------------------------

set layout_digest [lindex [exec sha256sum $def] 0]
set channel [open $output w]
puts $channel "# =============================================================="
puts $channel "# [file tail $output]  Stand-alone $mode constraints of $level at $corner"
puts $channel "# =============================================================="
puts $channel "# Generated by scripts/handoff_sdc.tcl from constraints/$level$grade.$mode.sdc"
puts $channel "# on the routed layout $layout/7_final.def with the SPEF"
puts $channel "# [file tail $spef] of this folder. Times in ps, capacitances in fF."
puts $channel "# Layout sha256 $layout_digest"
puts $channel "#"
puts $channel "# The port delays hold for corner $corner on this layout only. Each counts"
puts $channel "# from the ideal edge of its clock, with the clock propagated, and is the"
puts $channel "# budget moved by the clock arrival at the register that the budget counts"
puts $channel "# from, the late arrival for -max and the early one for -min, added to an"
puts $channel "# input delay and taken from an output delay:"
dict for {key times} $references {
    lassign [split $key ,] clock pin
    lassign $times early late
    puts $channel [format "#   %-8s %s" $clock $pin]
    puts $channel [format "#   %-8s early %.3f ps, late %.3f ps" "" $early $late]
}
puts $channel ""
foreach line $written {
    puts $channel $line
}
close $channel

# Every line of the result is a constraint of its own, and none reads a file
set allowed {
    current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_groups set_clock_latency set_clock_transition set_load set_driving_cell
    set_input_transition set_input_delay set_output_delay set_case_analysis set_timing_derate
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout
}
foreach line [commands $output] {
    if {$line eq "" || [string match #* $line]} continue
    if {[lindex [split $line] 0] ni $allowed || [string first -reference_pin $line] >= 0} {
        fail "$output holds a line that is no stand-alone constraint: $line"
    }
}

puts [format "handoff sdc %s %s %s: %d port delays, %d references, written to %s" \
    $level $mode $corner $converted [dict size $references] $output]
exit 0
