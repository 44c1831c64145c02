# ==============================================================
# scan_chains.tcl  Stitch the tile's scan chains by location
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Order
# --------------------------------------------------------------

# The flops are cut into vertical stripes of equal count, one a chain.
# Each chain runs north through the western half of its stripe and back
# south through the eastern half, so both ends lie near the spine edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap flop [concat $west $east] { lindex $flop 0 }]
}

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach members $chains {
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Each scan output is tied low in the RTL. Its driver is replaced by
    # a buffer from the chain's last flop.
    set out_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops"
    incr chain
}

# --------------------------------------------------------------
# Clean-up
# --------------------------------------------------------------

# Tie cells and buffers left without loads by the old scan outputs
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
