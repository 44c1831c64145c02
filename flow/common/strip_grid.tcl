# ==============================================================
# strip_grid.tcl  Supply wiring taken off a placed database
# ==============================================================

source [file join [file dirname [info script]] libraries.tcl]

if {[info exists env(FLOW_MACRO_LEFS)]} {
    foreach lef $env(FLOW_MACRO_LEFS) {
        read_lef $lef
    }
}
read_db $env(FLOW_INPUT).odb

set block [ord::get_db_block]

# --------------------------------------------------------------
# Straps, rails, vias and supply pins
# --------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    puts "strip: [$net getName] cleared"
}

# --------------------------------------------------------------
# Sensor bump landing
# --------------------------------------------------------------

# The grid stage cuts M8 and M9 out over the keep-out each time it runs
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
        odb::dbObstruction_destroy $obstruction
    }
}

write_db $env(FLOW_OUTPUT).odb
