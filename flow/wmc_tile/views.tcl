# ==============================================================
# views.tcl  Tile abstract and timing view of one corner
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

# --------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------

set corner $::env(FLOW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [platform_libs $corner] {
    read_liberty $lib
}

read_db $::env(FLOW_INPUT).odb

# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

# Written with the slow corner, once for all corners
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
}

# --------------------------------------------------------------
# Timing view
# --------------------------------------------------------------

# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top. The
# port driver is left out of the SDC here, as it would be counted into
# every arc of the view.
# A placed tile, as CI gives for the top's early check, has no wires to
# extract and no tree, so its view takes placement estimates and ideal clocks.
set ::env(FLOW_TIMING_VIEW) 1
source [file join [file dirname [info script]] .. common parasitics.tcl]
if {[file tail $::env(FLOW_INPUT)] eq "4_place"} {
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
} else {
    set clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT)_[string tolower $corner].spef
    read_spef $::env(FLOW_OUTPUT)_[string tolower $corner].spef
}

set view [string tolower $corner]
write_timing_model -library_name wmc_tile_$view $::env(FLOW_OUTPUT)_$view.lib

# The top gets the setup budgets, not the tile's slack behind them
source [file join [file dirname [info script]] view_budgets.tcl]
if {$corner eq "SS" && [file tail $::env(FLOW_INPUT)] ne "4_place"} {
    tighten_view $::env(FLOW_OUTPUT)_$view.lib $::env(FLOW_OUTPUT)_${view}_budgets.rpt
}
if {$corner eq "FF" && [dict size $hold_view_margins] && [file tail $::env(FLOW_INPUT)] ne "4_place"} {
    margin_hold_view $::env(FLOW_OUTPUT)_$view.lib $::env(FLOW_OUTPUT)_${view}_hold_margins.rpt $hold_view_margins
}
