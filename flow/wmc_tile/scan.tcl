# ==============================================================
# scan.tcl  Swap every flop for its ASAP7 scan twin
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]

read_db $env(FLOW_INPUT).odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# SDFH has only QN, like DFFHQN, so the functional outputs stay as they
# are and the chain inverts at every flop. The scan input takes the
# functional data for now, until placement orders the chains.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $name -> size flavour]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map DFFHQN$size]_$flavour]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SI] connect [dict get $pins D]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# No plain flop may remain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
