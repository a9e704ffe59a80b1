# Pins of one die edge, each at the projection of the cells and partition pins
# on its net, pushed apart to two tracks and kept 2 um from the corners. The
# cells must be placed, at least roughly.
proc place_edge_pins { edge layer_name ports } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set corner [ord::microns_to_dbu 2.0]
  set grid [$block findTrackGrid $layer]
  if { $edge in {south north} } {
    lassign [$grid getGridPatternX 0] origin count step
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  }
  set spacing [expr {2 * $step}]

  # Wanted position along the edge
  set wanted {}
  foreach port $ports {
    set bterm [$block findBTerm [get_name $port]]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set sum 0.0
    set count 0
    set net [$bterm getNet]
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        set sum [expr {$sum + ($edge in {south north} ? $x : $y)}]
        incr count
      }
    }
    set position [expr {$count ? $sum / $count : ($low + $high) / 2.0}]
    lappend wanted [list [$bterm getName] $position]
  }
  set wanted [lsort -real -index 1 $wanted]

  # Legal positions on the track grid, in order, pushed apart forward and back
  set positions {}
  set previous [expr {$low - $spacing}]
  foreach entry $wanted {
    set track [expr {$origin + $step * round(([lindex $entry 1] - $origin) / double($step))}]
    set previous [expr {max($track, $previous + $spacing, $low)}]
    lappend positions $previous
  }
  set next [expr {$high + $spacing}]
  for { set i [expr {[llength $positions] - 1}] } { $i >= 0 } { incr i -1 } {
    set next [expr {min([lindex $positions $i], $next - $spacing)}]
    lset positions $i $next
  }
  if { [lindex $positions 0] < $low } {
    utl::error FLW 40 "[llength $ports] pins do not fit on the $edge edge."
  }

  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth [expr {10 * $width}]
  foreach entry $wanted position $positions {
    set along [ord::dbu_to_microns $position]
    switch $edge {
      south { set location [list $along 0]; set size [list $width $depth] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width $depth] }
      west { set location [list 0 $along]; set size [list $depth $width] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name [lindex $entry 0] -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}
