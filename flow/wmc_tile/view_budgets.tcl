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

# Move the arcs of the given kinds at each pin of moves, a dict of pin to
# {delta arc tables}, and return the pins moved with their deltas
proc move_view_arcs {lib moves} {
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
        if {$in_values && [dict exists $moves $pin]} {
            lassign [dict get $moves $pin] delta kind tables
            if {$arc eq $kind && $table in $tables} {
                set line [shift_values $line $delta]
                dict set moved $pin $delta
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
    return $moved
}

proc write_moves {report title moved} {
    set channel [open $report w]
    puts $channel "# $title"
    dict for {pin delta} $moved {
        puts $channel [format "%-28s %+8.1f" $pin $delta]
    }
    close $channel
}

proc tighten_view {lib report} {
    set moves {}
    dict for {pin entry} [port_slacks] {
        lassign $entry direction slack
        if {$direction eq "input"} {
            dict set moves $pin [list $slack setup_rising {rise_constraint fall_constraint}]
        } elseif {$direction eq "output"} {
            dict set moves $pin [list $slack rising_edge {cell_rise cell_fall}]
        }
    }
    write_moves $report "Arcs of the slow view moved by each port's setup slack, ps" [move_view_arcs $lib $moves]
}

# The fast view of a grade may hold some ports to their hold budget and a
# margin (hold_view_margins, pattern and ps), where the tile alone holds
# more, so that the top repairs against the budget. An input's hold arcs
# move up by its hold slack and the margin, and an output's clock to
# output arcs down by as much.
proc margin_hold_view {lib report margins} {
    set moves {}
    set untimed {}
    dict for {pattern margin} $margins {
        set timed 0
        foreach port [get_ports $pattern] {
            set slack [get_property $port slack_min]
            if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend untimed [get_full_name $port]
                continue
            }
            incr timed
            set delta [expr {$slack + $margin}]
            if {[get_property $port direction] eq "input"} {
                dict set moves [get_full_name $port] [list $delta hold_rising {rise_constraint fall_constraint}]
            } else {
                dict set moves [get_full_name $port] [list [expr {-$delta}] rising_edge {cell_rise cell_fall}]
            }
        }
        if {!$timed} {
            error "no timed port matches $pattern of the hold view margins"
        }
    }
    write_moves $report "Arcs of the fast view moved to each port's hold budget and margin, ps" [move_view_arcs $lib $moves]
    # Unread inputs, such as the byte bits of the SM addresses, have no path
    set channel [open $report a]
    puts $channel "# Untimed, not moved: $untimed"
    close $channel
}
