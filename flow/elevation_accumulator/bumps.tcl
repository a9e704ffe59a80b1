# SUPPLY BUMPS
# Writes the bump feed points of the top's grid into the power table of the
# sign-off configuration, between its BUMPS markers. The bumps stand on a
# checkerboard: each rail has a 16 um pad every 43.2 um in x and y, VDD pads
# centred at (21.6 + 43.2 i, 21.6 + 43.2 j) um and VSS pads at
# (43.2 + 43.2 i, 43.2 + 43.2 j) um, wherever a pad lies wholly on the die
# and off the notch. A pad joins every M9 strap of its net that runs under
# it, and feeds each such strap at points 2 um apart along the 16 um that it
# covers, each point a 1.6 um square.
read_db $::env(ODB)
set block [ord::get_db_block]
set pitch 43.2
set pad 16.0
set step 2.0
set point 1.6

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
# The notch is the box that the database reserves on M9 beside the L.
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$obstruction isSystemReserved] && [[$box getTechLayer] getName] eq "M9" } {
    set notch $box
  }
}
if { $notch eq "" } {
  utl::error FLW 44 "No reserved M9 box marks the notch."
}
set notch_x [ord::dbu_to_microns [$notch xMin]]
set notch_y [ord::dbu_to_microns [$notch yMin]]

proc strap_boxes { block name } {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

set lines {}
set bump_count {}
set half [expr {$pad / 2}]
foreach name {VDD VSS} first [list [expr {$pitch / 2}] $pitch] {
  set straps [strap_boxes $block $name]
  set points {}
  set bumps 0
  for {set cx $first} {$cx + $half <= $die_width + 1e-6} {set cx [expr {$cx + $pitch}]} {
    for {set cy $first} {$cy + $half <= $die_height + 1e-6} {set cy [expr {$cy + $pitch}]} {
      if { $cx + $half > $notch_x && $cy + $half > $notch_y } {
        continue
      }
      set fed 0
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        set x [expr {($x_min + $x_max) / 2}]
        if { $x < $cx - $half || $x > $cx + $half } {
          continue
        }
        for {set y [expr {$cy - $half}]} {$y <= $cy + $half + 1e-6} {set y [expr {$y + $step}]} {
          if { $y - $point / 2 < $y_min || $y + $point / 2 > $y_max } {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  if { $bumps == 0 } {
    utl::error FLW 41 "No bump fits on the $name straps."
  }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  lappend bump_count "$bumps $name ([llength $points] points)"
}

set path $::env(CONFIG)
set file [open $path]
set text [read $file]
close $file
set begin "# BUMPS (written by flow/elevation_accumulator/bumps.tcl)"
set end "# END OF BUMPS"
set first [string first $begin $text]
set last [string first $end $text]
if { $first < 0 || $last < $first } {
  utl::error FLW 42 "$path has no BUMPS markers."
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]][join $lines "\n"]\n[string range $text $last end]"
set file [open $path w]
puts -nonewline $file $text
close $file
utl::info FLW 43 "Bumps: [join $bump_count {, }]."
