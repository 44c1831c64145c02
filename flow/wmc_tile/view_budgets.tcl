# ==============================================================
# view_budgets.tcl  Port slack taken out of the slow view
# ==============================================================

# The view's arcs would let the top spend the tile's slack behind a port,
# and deliver later than the port budget. The setup constraints of every
# timed input and the delays of every timed output move by that port's
# setup slack in this session, so the view asks exactly for the budget.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set slack [get_property $port slack_max]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6 || $slack <= 0} {
            continue
        }
        dict set slacks [get_full_name $port] [list [get_property $port direction] $slack]
    }
    return $slacks
}

proc shift_values {line delta} {
    set shifted ""
    set rest $line
    while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
        append shifted [string range $rest 0 [lindex $whole 0]]
        set numbers {}
        foreach value [split [string range $rest {*}$inner] ,] {
            if {![string is double -strict [string trim $value]]} {
                error "unreadable value '$value' in: $line"
            }
            lappend numbers [format %.3f [expr {[string trim $value] + $delta}]]
        }
        append shifted [join $numbers ,] "\""
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    }
    return $shifted$rest
}

proc tighten_view {lib report} {
    set slacks [port_slacks]
    set channel [open $lib]
    set lines [split [read $channel] \n]
    close $channel

    set pin ""
    set arc ""
    set table ""
    set in_values 0
    set output {}
    set moved {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set arc ""
        } elseif {![regexp {timing_type : (\w+);} $line -> arc]} {
            regexp {^\s*(\w+)\(\w*\) \{} $line -> table
        }
        if {[string match *values(* $line]} {
            set in_values 1
        }
        if {$in_values && [dict exists $slacks $pin]} {
            lassign [dict get $slacks $pin] direction slack
            if {($direction eq "input" && $arc eq "setup_rising" && $table in {rise_constraint fall_constraint}) ||
                ($direction eq "output" && $arc eq "rising_edge" && $table in {cell_rise cell_fall})} {
                set line [shift_values $line $slack]
                dict set moved $pin $slack
            }
        }
        lappend output $line
        if {[string match *)\;* $line]} {
            set in_values 0
        }
    }

    set channel [open $lib w]
    puts -nonewline $channel [join $output \n]
    close $channel

    set channel [open $report w]
    puts $channel "# Arcs of the slow view moved by each port's setup slack, ps"
    dict for {pin delta} $moved {
        puts $channel [format "%-28s %+8.1f" $pin $delta]
    }
    close $channel
}
