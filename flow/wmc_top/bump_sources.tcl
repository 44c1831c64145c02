# ==============================================================
# bump_sources.tcl  Supply feed points under the core bumps
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_db $env(FLOW_INPUT).odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        set landing $box
    }
}

# --------------------------------------------------------------
# Feed points
# --------------------------------------------------------------

# Each core bump feeds its net at points 4 um apart along every M9 strap
# of that net under its pad. The sensor bump feeds no core net.
set offsets  {-6.0 -2.0 2.0 6.0}
set half_pad [expr {$bump_pad / 2}]
set points   [dict create VDD {} VSS {}]
foreach site [bump_sites] {
    lassign $site column row x y net
    set site_x [expr {round($x * $dbu)}]
    set site_y [expr {round($y * $dbu)}]
    if {[$landing xMin] < $site_x && $site_x < [$landing xMax]
        && [$landing yMin] < $site_y && $site_y < [$landing yMax]} {
        continue
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            if {abs($strap_x - $x) > $half_pad} {
                continue
            }
            foreach offset $offsets {
                set point_y [expr {$y + $offset}]
                set point_dbu [expr {round($point_y * $dbu)}]
                if {$point_dbu >= [$wire yMin] && $point_dbu <= [$wire yMax]} {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
}

# --------------------------------------------------------------
# Source table
# --------------------------------------------------------------

# The banner lets the file be committed as written, so that sign-off can
# hold the committed copy equal to a fresh one
set rule "# [string repeat = 62]"
set channel [open $env(FLOW_OUTPUT) w]
puts $channel $rule
puts $channel "# wmc_top.sources.toml  Bump feed points of the core supplies"
puts $channel $rule
puts $channel ""
puts $channel "# Written by flow/wmc_top/bump_sources.tcl from the grid stage."
puts $channel ""
puts $channel "\[power\]"
foreach net {VDD VSS} {
    if {[llength [dict get $points $net]] == 0} {
        error "bumps: no feed point for $net"
    }
    puts $channel "sources.$net = \["
    puts $channel "    [join [dict get $points $net] ",\n    "],"
    puts $channel "\]"
}
close $channel
puts "bumps: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
