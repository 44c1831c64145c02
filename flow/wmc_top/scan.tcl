# ==============================================================
# scan.tcl  Scan flops for the spine registers
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_db $env(FLOW_INPUT).odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# The tiles bring their own chains. Each spine DFFHQN becomes the SDFH of
# the same size, which also has only QN, so the functional wiring stays.
# The scan input repeats the data until placement orders the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^DFFHQN(x[0-9]+)_(.*)$} [$master getName] -> size flavour]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map DFFHQN$size]_$flavour]
    set pins [dict create]
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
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

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]
        && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
