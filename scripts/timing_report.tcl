# ==============================================================
# timing_report.tcl  Shared procedures of the timing reports
# ==============================================================

# A missing or empty input stops the session with the caller's message
proc require_input {path failure} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "$failure: missing $path"
        exit 1
    }
    return $path
}

# Header, annotation, slack summaries and the worst paths of every group,
# then the one-line verdict
proc write_timing_report {report header check summary} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel $header
    close $channel
    report_parasitic_annotation >> $report
    report_worst_slack -$check -digits 1 >> $report
    report_wns -$check -digits 1 >> $report
    report_tns -$check -digits 1 >> $report
    report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
    set channel [open $report a]
    puts $channel $summary
    close $channel
}
