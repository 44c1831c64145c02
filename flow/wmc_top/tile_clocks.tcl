# ==============================================================
# tile_clocks.tcl  Tile clock pins against the spine's mean
# ==============================================================

# Mean clock latency of each tile's registers behind its pin, midway
# between the view's shortest and longest clock tree path
proc view_insertion {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set total 0.0
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;"
        append pattern {\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"}
        if {![regexp $pattern $text -> values]} {
            error "$lib: no ${kind}_clock_tree_path"
        }
        set total [expr {$total + [lindex [split $values ,] $::tile_view_slew_index]}]
    }
    return [expr {$total / 2.0}]
}

# Rising arrival midway between early and late, as the port budgets count it
proc mid_arrival {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spine_mean {corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set total [expr {$total + [mid_arrival $corner $pin]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc tile_offsets {tile} {
    set offsets {}
    foreach corner {slow fast} {
        set pin [get_pins $tile/clk]
        lappend offsets [expr {[mid_arrival $corner $pin] + $::tile_insertion($corner) - $::spine_mean($corner)}]
    }
    return $offsets
}

proc report_tile_clocks {channel label} {
    foreach tile $::tiles {
        lassign [tile_offsets $tile] slow fast
        puts $channel [format "%-10s %-8s slow %+6.1f  fast %+6.1f ps  delay cells %d" $label $tile $slow $fast \
            $::tile_delay_count($tile)]
    }
}

set tile_insertion(slow) [view_insertion [lindex $env(FLOW_MACRO_LIBS) 0]]
set tile_insertion(fast) [view_insertion [lindex $env(FLOW_MACRO_FAST_LIBS) 0]]
estimate_parasitics -placement
foreach corner {slow fast} {
    set spine_mean($corner) [spine_mean $corner]
}

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles [$inst getName]
        set tile_delay_count([$inst getName]) 0
    }
}
set tiles [lsort $tiles]

set channel [open $reports/cts_tile_clocks.rpt w]
puts $channel [format "view insertion slow %.1f fast %.1f ps, spine mean slow %.1f fast %.1f ps" \
    $tile_insertion(slow) $tile_insertion(fast) $spine_mean(slow) $spine_mean(fast)]
report_tile_clocks $channel before

# Delay cells go in ahead of each tile pin, one at a time, the one of the
# candidates that shrinks the worse of the two offsets most
foreach tile $tiles {
    while {$tile_delay_count($tile) < $tile_max_delay_cells} {
        lassign [tile_offsets $tile] slow fast
        set worst [expr {max(abs($slow), abs($fast))}]
        if {$slow + $fast >= 0} {
            break
        }
        set index $tile_delay_count($tile)
        set best_cell ""
        foreach master $tile_delay_cells {
            set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $tile/clk] \
                -buffer_name clkbuf_${tile}_delay$index -net_name clknet_${tile}_delay$index]
            estimate_parasitics -placement
            lassign [tile_offsets $tile] slow fast
            set gap [expr {max(abs($slow), abs($fast))}]
            remove_buffers [get_cells [get_name $cell]]
            estimate_parasitics -placement
            if {$::tile_max_fast_offset ne "" && $fast > $::tile_max_fast_offset} {
                continue
            }
            if {$gap < $worst} {
                set worst $gap
                set best_cell $master
            }
        }
        if {$best_cell eq ""} {
            break
        }
        insert_buffer -buffer_cell $best_cell -load_pins [get_pins $tile/clk] \
            -buffer_name clkbuf_${tile}_delay$index -net_name clknet_${tile}_delay$index
        estimate_parasitics -placement
        incr tile_delay_count($tile)
    }
}
report_tile_clocks $channel after
close $channel
