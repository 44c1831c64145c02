# ==============================================================
# hold_repair.tcl  Hold repair with a margin of its own for scan links
# ==============================================================

# The scan inputs' hold checks are cut while the functional paths are
# repaired, then restored for a second pass at the scan margin. The
# checks are cut on the instances, because the fast libraries' cells
# are not the linked ones.
proc repair_hold {margin scan_margin} {
    set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
    set_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $margin
    unset_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $scan_margin
}
