# ==============================================================
# scan_chains.tcl  Stitch the spine's scan chains by location
# ==============================================================

set block [ord::get_db_block]

# --------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------

# A flop belongs to reg_clk if its clock pin is on that net, directly or
# behind a clock gate. Chains never mix the two clocks.
set core_flops     {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set clock_net [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    lassign [$inst getLocation] x y
    if {[$clock_net getName] eq "reg_clk"} {
        lappend register_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}

# --------------------------------------------------------------
# Order
# --------------------------------------------------------------

# Each chain runs east through the upper half of its flops and back west
# through the lower half, so both of its ends lie at the west edge beside
# the scan ports. The core flops make two chains, split at the middle of
# the spine.
proc east_and_back {flops} {
    set flops [lsort -integer -decreasing -index 2 $flops]
    set half  [expr {[llength $flops] / 2}]
    set out   [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set back  [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [lmap flop [concat $out $back] {lindex $flop 0}]
}

set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set core_half  [expr {[llength $core_flops] / 2}]
dict set chains 32 [east_and_back [lrange $core_flops 0 [expr {$core_half - 1}]]]
dict set chains 33 [east_and_back [lrange $core_flops $core_half end]]
dict set chains 34 [east_and_back $register_flops]

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain members} $chains {
    # A chain must not end on the first stage of a synchronizer, so such a
    # flop moves one place up the chain
    set last [lindex $members end]
    if {[string match *sync.stage* [string map {\\ {}} [$last getName]]]} {
        set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the spine's scan outputs low: a buffer from the chain's
    # last flop takes over the port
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
}

# --------------------------------------------------------------
# Clean-up
# --------------------------------------------------------------

# Tie cells left without loads by the old scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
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
    }
}
