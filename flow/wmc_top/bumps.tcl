# ==============================================================
# bumps.tcl  Bump sites of the coalescer block
# ==============================================================

# Sites {column row x y net} in microns, on a square array centred on the
# die. A site whose column and row add up to an even number is VDD, the
# others are VSS.
proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set reach_x  [expr {[$die dx] / 2.0 / $dbu - $::bump_pad / 2}]
  set reach_y  [expr {[$die dy] / 2.0 / $dbu - $::bump_pad / 2}]
  set columns  [expr {int(floor($reach_x / $::bump_pitch))}]
  set rows     [expr {int(floor($reach_y / $::bump_pitch))}]
  set sites {}
  for {set column -$columns} {$column <= $columns} {incr column} {
    for {set row -$rows} {$row <= $rows} {incr row} {
      set x [expr {$middle_x + $column * $::bump_pitch}]
      set y [expr {$middle_y + $row * $::bump_pitch}]
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $column $row $x $y $net]
    }
  }
  return $sites
}

# The sensor bump is the westernmost site on the row through the middle of
# the spine whose keep-out clears the core edge.
proc sensor_site {spine_middle} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set found {}
  foreach site [bump_sites] {
    lassign $site column row x y net
    if {abs($y - $spine_middle) > $::bump_pitch / 2} continue
    if {$x - $::keep_out_size / 2 < $core_west} continue
    if {$found eq "" || $x < [lindex $found 2]} {
      set found $site
    }
  }
  if {$found eq ""} {
    error "bumps: no site in the spine takes the keep-out"
  }
  return $found
}
