# ==============================================================
# floorplan.tcl  Die, tiles, sensor keep-out and pins of the top
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
if {[info exists env(FLOW_MACRO_LIBS)]} {
    foreach lib $env(FLOW_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_verilog $env(FLOW_NETLIST)
link_design $design
read_constraints $env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# The core holds two rows of four tiles and the spine between them, a
# strip of port-buffer rows outside each row of tiles, and the edge space
# outside the core
set rows  [expr {int(ceil((2 * ($tile_height + $port_strip) + $spine_height) / $row_height))}]
set sites [expr {int(ceil((4 * $tile_width + 3 * $channel_width) / $site_width))}]

# The core starts on the site and row grid, the die at the origin, with
# the same space on opposite edges
set core_x0 [expr {ceil($edge_space / $site_width - 1e-6) * $site_width}]
set core_y0 [expr {ceil($edge_space / $row_height - 1e-6) * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site $site \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
make_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core        [$block getCoreArea]
set core_west   [expr {[$core xMin] / double($dbu)}]
set core_south  [expr {[$core yMin] / double($dbu)}]
set core_north  [expr {[$core yMax] / double($dbu)}]
set spine_south [expr {$core_south + $port_strip + $tile_height}]
set spine_north [expr {$core_north - $port_strip - $tile_height}]

puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $tile_width $tile_height [expr {[[$block getDieArea] dx] / double($dbu)}] \
    [expr {[[$block getDieArea] dy] / double($dbu)}] [expr {$spine_north - $spine_south}]]

# --------------------------------------------------------------
# Tiles
# --------------------------------------------------------------

# One abstract serves all eight. The north row keeps its SM edge up and the
# south row is mirrored, so both rows face the die edge.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_west + $column * ($tile_width + $channel_width)}]
    place_macro -macro_name u_tile_$column -location [list $x $spine_north] -orientation R0
    place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x [expr {$core_south + $port_strip}]] \
        -orientation MX
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# --------------------------------------------------------------
# Sensor keep-out
# --------------------------------------------------------------

lassign [sensor_site [expr {($spine_south + $spine_north) / 2}]] column row keep_x keep_y
set keep_box [list [expr {$keep_x - $keep_out_size / 2}] [expr {$keep_y - $keep_out_size / 2}] \
                   [expr {$keep_x + $keep_out_size / 2}] [expr {$keep_y + $keep_out_size / 2}]]
lassign [lmap value $keep_box {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1

create_blockage -region $keep_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows through the keep-out are split around it, so that no tap, filler or
# rail lands inside
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} {
        continue
    }
    set row_site   [$row getSite]
    set step       [$row_site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set row_x0     [$box xMin]
    set row_x1     [$box xMax]
    set row_y      [$box yMin]
    set west_sites [expr {($keep_x0 - $row_x0) / $step}]
    set east_x     [expr {$row_x0 + int(ceil(($keep_x1 - $row_x0) / double($step))) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

# Rows stay in the channels, so that the rows run unbroken from the south
# port strip to the north one, since the sign-off placement check stops with
# a range error on rows that leave gaps in y. The channels' taps are taken
# out again and placement blockages keep the channels empty, so the logic
# stays in the spine and the port strips.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $tile_row_halo -halo_width_y $tile_row_halo

set channels {}
for {set column 0} {$column < 3} {incr column} {
    set west_tile [[$block findInst u_tile_$column] getBBox]
    set east_tile [[$block findInst u_tile_[expr {$column + 1}]] getBBox]
    foreach tile_row [list [list [expr {$core_south + $port_strip}] $spine_south] \
                           [list $spine_north [expr {$core_north - $port_strip}]]] {
        lassign $tile_row south north
        lappend channels [list [$west_tile xMax] [expr {round($south * $dbu)}] \
                               [$east_tile xMin] [expr {round($north * $dbu)}]]
    }
}

set channel_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            odb::dbInst_destroy $inst
            incr channel_taps
            break
        }
    }
}
foreach channel $channels {
    create_blockage -region [lmap value $channel {expr {$value / double($dbu)}}]
}
puts "floorplan: [llength $channels] channel blockages, $channel_taps taps taken out of them"

# --------------------------------------------------------------
# SM pins
# --------------------------------------------------------------

set die       [$block getDieArea]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

# Each SM port sits on the die edge straight across from the tile pin that
# its net reaches, on the same layer, so the top wire is one straight run
foreach port [$block getBTerms] {
    if {![string match sm* [$port getName]]} {
        continue
    }
    set tile_pin {}
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set tile_pin $iterm
        }
    }
    if {$tile_pin eq ""} {
        error "pins: [$port getName] reaches no tile pin"
    }
    set shape [lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set pin_width [expr {[$shape getDX] / double($dbu)}]
    set pin_depth [expr {[$shape getDY] / double($dbu)}]
    set box [$tile_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[[$tile_pin getInst] getOrient] eq "R0"} {
        set y [expr {$die_north - $pin_depth / 2}]
    } else {
        set y [expr {$die_south + $pin_depth / 2}]
    }
    place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth]
}

# --------------------------------------------------------------
# Spine pins
# --------------------------------------------------------------

# A later build on the same pins takes each pin's layer, shape and place
# from a routed DEF of the release it stands in for, since the pin placer
# follows the netlist. The shapes are copied exactly, odd widths included.
proc place_pins_as {names def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < $start} {
        error "pins: no PINS section in $def"
    }
    set pins {}
    foreach record [split [string range $text $start $end] ";"] {
        if {[regexp -- {- (\S+) \+ NET} $record -> name] &&
            [llength [regexp -all -inline {\+ LAYER} $record]] == 1 &&
            [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer x1 y1 x2 y2] &&
            [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} $record -> x y]} {
            dict set pins $name [list $layer $x1 $y1 $x2 $y2 $x $y]
        }
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach name $names {
        if {![dict exists $pins $name]} {
            error "pins: $name has no placed pin on one layer in $def"
        }
        lassign [dict get $pins $name] layer x1 y1 x2 y2 x y
        set bterm [$block findBTerm $name]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
    }
    puts "pins: [llength $names] spine pins placed as in $def"
}

# Cache ports on the east end of the spine, every other port on the west
set spine_span "[expr {$spine_south + $spine_pin_margin}]-[expr {$spine_north - $spine_pin_margin}]"
set east_ports {}
set west_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match sm* $name]} {
        continue
    } elseif {[string match cache* $name]} {
        lappend east_ports $name
    } else {
        lappend west_ports $name
    }
}
if {$spine_pins_from eq ""} {
    set_io_pin_constraint -pin_names $east_ports -region right:$spine_span
    set_io_pin_constraint -pin_names $west_ports -region left:$spine_span
    place_pins -hor_layers $side_pin_layers -ver_layers M5
} else {
    place_pins_as [concat $east_ports $west_ports] $spine_pins_from
}

foreach port [$block getBTerms] {
    if {[llength [$port getBPins]] == 0} {
        error "pins: [$port getName] has no pin"
    }
}

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
