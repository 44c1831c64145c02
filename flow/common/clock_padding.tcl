# ==============================================================
# clock_padding.tcl  Room around clock buffers and clock gates
# ==============================================================

# Padding lives in the session, so each stage that legalizes calls this
# again before detailed_placement
proc pad_clock_cells {sites} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match clkbuf* [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $cells] -left $sites -right $sites
    return [llength $cells]
}
