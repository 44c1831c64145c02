# ==============================================================
# constraints.tcl  Strict constraint reading and checks
# ==============================================================

# Read an SDC and stop on any object it names that does not exist, or
# any command left with nothing to act on. OpenSTA only warns there.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|no valid).*$} $text]
    if {[llength $misses]} {
        error "$sdc: [lindex $misses 0]"
    }
}

# Stop on an unconstrained endpoint, an unclocked register, a missing
# port delay or a combinational loop
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set channel [open $report w]
    puts $channel $text
    close $channel
    if {[regexp -line {^Warning: .*} $text line] || [regexp -line {^\[WARNING STA-[0-9]+\].*} $text line]} {
        error "check_setup: $line (see $report)"
    }
}
