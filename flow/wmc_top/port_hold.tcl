# ==============================================================
# port_hold.tcl  Repair allowances of the core clock's inputs
# ==============================================================

# Repair only: the cache and scan inputs on clk take their hold budget
# earlier by the allowance, so that they hold against the flat mean too.
# scan_in[34] feeds the register port's chain on reg_clk.
proc allow_flat_port_hold {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input" {cache* scan_in*}] {
        if {[get_full_name $port] ne "scan_in\[34\]"} {
            lappend inputs $port
        }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::port_hold_allowance}] $inputs

    # Flat at SS the tiles' registers pull the mean later than the spine's,
    # so a grade may repair the cache inputs against a later arrival too.
    # The SDC then names the cache budget.
    if {$::port_setup_allowance > 0} {
        if {![info exists ::cache_budget]} {
            error "port setup allowance: the SDC sets no cache_budget"
        }
        set_input_delay {*}[at_mean_arrival clk] -max [expr {$::cache_budget + $::port_setup_allowance}] \
            [get_ports -filter "direction == input" cache*]
    }
}
