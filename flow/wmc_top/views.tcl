# ==============================================================
# views.tcl  Block abstract and timing view of one corner
# ==============================================================

source [file join [file dirname [info script]] .. common platform.tcl]

# --------------------------------------------------------------
# Libraries of the corner, the tile's view among them
# --------------------------------------------------------------

set corner $::env(FLOW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
foreach lib [platform_libs $corner] {
    read_liberty $lib
}
foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
}

read_db $::env(FLOW_INPUT).odb

# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

# Written with the slow corner, once for all corners. The obstructions
# follow the drawn shapes instead of covering whole layers, so that chip
# integration sees the opening in the M8 and M9 straps above the sensor
# bump and the free M1 to M7 area of the keep-out. The keep-out's own
# blockages only keep the block's cells and wires out; they are taken off
# here, and the database is not written back.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }

    # The bumps land on the M9 straps, so every M9 strap of a supply is a
    # pin of the abstract, not only its ends at the die edge
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
    write_abstract_lef $::env(FLOW_OUTPUT).lef
}

# --------------------------------------------------------------
# Timing view
# --------------------------------------------------------------

# One corner a session, with the routed parasitics and propagated clocks,
# and without the SDC's port driver, which the view would count into
# every arc.
set ::env(FLOW_TIMING_VIEW) 1
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_INPUT).spef

set view [string tolower $corner]
write_timing_model -library_name wmc_top_$view $::env(FLOW_OUTPUT)_$view.lib
