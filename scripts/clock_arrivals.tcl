# ==============================================================
# clock_arrivals.tcl  Clock arrival at every register of a level
# ==============================================================

set level   $env(ARRIVAL_LEVEL)
set flow    flow/$level
source $flow/settings.tcl
if {$level eq "wmc_top"} {
    source $flow/corners.tcl
} else {
    source flow/common/corners.tcl
}
source flow/common/constraints.tcl

read_db $env(ARRIVAL_INPUT).odb
set clock_tree_built 1
read_constraints $env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Estimates as the flow makes them: with the router's hooks (FLOW_HOOKS)
# they take the extraction rules, without them the layer values alone
source flow/common/parasitics.tcl

# Parasitics: placement, global_route or a SPEF
switch -glob -- $env(ARRIVAL_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
        set_global_routing_layer_adjustment M2 $m2_adjustment
        set_global_routing_layer_adjustment M3-$max_routing_layer $upper_adjustment
        global_route
        estimate_parasitics -global_routing
    }
    default {
        foreach corner {slow fast} {
            read_spef -corner $corner $env(ARRIVAL_PARASITICS)
        }
    }
}

# Rising arrival, early and late, at each corner
set channel [open $env(ARRIVAL_OUT) w]
puts $channel "pin,slow_early,slow_late,fast_early,fast_late"
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet u_tile_*/clk]] {
    set row [get_full_name $pin]
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set early ""
            set late ""
        }
        append row ",$early,$late"
    }
    puts $channel $row
}
close $channel
