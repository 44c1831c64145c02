# ==============================================================
# synth.tcl  Synthesis of one level for gatesyn
# ==============================================================

source $env(SYNTH_PLATFORM)
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

read_liberty $slow_libs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# --------------------------------------------------------------
# Register rules
# --------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones
# stay, so the RTL check can pair every register of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

set top $env(SYNTH_TOP)
set read_options [list -top $top]
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach override $env(SYNTH_PARAMETERS) {
        lappend read_options -parameter $override
    }
}

# Hardened blocks are read as boxes with their RTL ports
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach box $env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $box
    }
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------

set out $env(SYNTH_OUT)
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_design_area
report_wns
report_tns
report_checks -path_count 5
