# ==============================================================
# hold_eco.tcl  Delay cells at the last hold misses
# ==============================================================

# Hold repair can leave an endpoint under its margin with no move found
# (RSZ-0064). Each such endpoint at FF on extraction takes one delay cell
# ahead of its pin, where its setup slack covers the cell several times
# over, and the changed nets lose their wires for the router. Called on
# the routed tile with the fill removed, ahead of fill and detailed route.
proc hold_eco {cell margin setup_guard reports} {
    set spef $reports/hold_eco.spef
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef

    set channel [open $reports/hold_eco.rpt w]
    puts $channel "# Endpoints under $margin ps of hold at FF after repair, and the delay cells put ahead of them"
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set hold [get_property $path slack]
        set setup [get_property $pin slack_max]
        if {[sta::sta_to_db_pin $pin] eq "NULL"} {
            puts $channel [format "%-60s hold %6.1f setup %6.1f  left, a port" [get_full_name $pin] $hold $setup]
            continue
        }
        if {$setup < $setup_guard} {
            puts $channel [format "%-60s hold %6.1f setup %6.1f  left, setup under %s" \
                [get_full_name $pin] $hold $setup $setup_guard]
            continue
        }
        lappend pins $pin
        puts $channel [format "%-60s hold %6.1f setup %6.1f  %s" [get_full_name $pin] $hold $setup $cell]
    }

    puts $channel "delay cells [llength $pins]"
    close $channel
    if {![llength $pins]} {
        return 0
    }

    set index 0
    global_route -start_incremental
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco$index -net_name hold_eco_net$index
        foreach changed [list $net [$iterm getNet]] {
            set wire [$changed getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        incr index
    }
    detailed_placement
    global_route -end_incremental
    return $index
}
