# ==============================================================
# hold_wiring.tcl  Routed nets held as special wiring
# ==============================================================

# A held net keeps its routed wire aside, detached and unchanged, and
# shows the router the same metal as special wiring, which the router
# neither routes nor moves. Release puts the very same wire back. The
# boxes take a shape type other than NONE, so that they are read at
# their drawn size and not extended by half a width at each end.
# Wires of the nets in clear_nets are held one routing pitch wider on
# each side, which keeps the new wires a track away from them. Used for
# the clock nets, whose coupling to new wires beside the clock root cost
# 0.9 ps of setup at the SS input ports.
proc hold_wiring {nets {clear_nets {}}} {
    set shape [odb::dbShape]
    set held {}
    foreach net $nets {
        set clear [expr {$net in $clear_nets}]
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set outline [$via getBBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$shape xMin] - [$outline xMin]}] \
                    [expr {[$shape yMin] - [$outline yMin]}] COREWIRE
            } else {
                set layer [$shape getTechLayer]
                set x_clear 0
                set y_clear 0
                if {$clear} {
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set y_clear [$layer getPitch]
                    } else {
                        set x_clear [$layer getPitch]
                    }
                }
                odb::dbSBox_create $swire $layer \
                    [expr {[$shape xMin] - $x_clear}] [expr {[$shape yMin] - $y_clear}] \
                    [expr {[$shape xMax] + $x_clear}] [expr {[$shape yMax] + $y_clear}] COREWIRE
            }
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc release_wiring {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        if {[$net getWire] ne "NULL"} {
            error "release_wiring: [$net getName] was routed while held"
        }
        $net clearSpecial
        $wire attach $net
    }
}

# --------------------------------------------------------------
# Pin access under held wiring
# --------------------------------------------------------------

# M2 metal of the given nets inside a box, as x spans by track
proc m2_spans {nets box} {
    set shape [odb::dbShape]
    set spans {}
    foreach net $nets {
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set name [[$shape getTechVia] getName]
                if {$name ni {VIA12 VIA23}} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne "M2"} {
                continue
            }
            if {[$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax]
                || [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
                continue
            }
            set track [expr {([$shape yMin] + [$shape yMax]) / 2}]
            dict lappend spans $track [list [$shape xMin] [$shape xMax]]
        }
    }
    return $spans
}

# Signal pins of a placed cell that reach fewer than two M2 tracks (in
# ascending order), or fewer than their shape spans, by a via with
# keep_out free of held metal either side. A pin with one track left can
# still lose it to the next pin's via. A VIA12 cut is 18 nm wide and
# its M1 pad 22 nm tall, which sets the 9 and 11 below (database units).
proc blocked_pins {inst spans tracks keep_out} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set blocked {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set reach {}
        set free {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set xl [$box xMin]
                set xh [$box xMax]
                set yl [$box yMin]
                set yh [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
                }
                set xl [expr {$x0 + $xl + 9}]
                set xh [expr {$x0 + $xh - 9}]
                set yl [expr {$y0 + $yl + 11}]
                set yh [expr {$y0 + $yh - 11}]
                set first [expr {max(0, [lsearch -integer -sorted -bisect $tracks $yl])}]
                foreach track [lrange $tracks $first end] {
                    if {$track > $yh} {
                        break
                    }
                    if {$track < $yl} {
                        continue
                    }
                    lappend reach $track
                    foreach x [lsort -unique -integer [list $xl [expr {($xl + $xh) / 2}] $xh]] {
                        set clear 1
                        if {[dict exists $spans $track]} {
                            foreach span [dict get $spans $track] {
                                if {[lindex $span 0] < $x + $keep_out && $x - $keep_out < [lindex $span 1]} {
                                    set clear 0
                                    break
                                }
                            }
                        }
                        if {$clear} {
                            lappend free $track
                            break
                        }
                    }
                }
            }
        }
        set needed [expr {min(2, [llength [lsort -unique $reach]])}]
        if {[llength [lsort -unique $free]] < $needed} {
            lappend blocked [[$iterm getMTerm] getName]
        }
    }
    return $blocked
}
