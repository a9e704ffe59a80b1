# OBSTRUCTIONS ON THE L
# write_abstract_lef obstructs the die's bounding box on every occupied layer,
# the notch included. Each obstruction is cut back to the die polygon here, so
# that the chip can place and route in the notch. SIZE stays the bounding box,
# since the kit's technology LEF has no OVERLAP layer to carry the L.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Die polygon in slabs
# Each slab lies between two adjacent vertex heights and takes the spans
# between the vertical edges that cross its middle.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set successors [concat [lrange $corners 1 end] [lrange $corners 0 0]]
set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set die_boxes {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach start $corners end $successors {
    lassign $start x0 y0
    lassign $end x1 y1
    if { $x0 == $x1 && ($y0 < $middle) != ($y1 < $middle) } {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend die_boxes [list $left $bottom $right $top]
  }
}
if { [llength $die_boxes] == 0 } {
  utl::error FLW 181 "abstract: the die polygon of [$block getName] has no area."
}

# Rewrite the OBS section
set path $::env(VIEW_LEF)
set file [open $path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set output {}
set in_obstructions 0
set layer_line ""
set layer_rects {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if { !$in_obstructions } {
    lappend output $line
    if { $words eq "OBS" } {
      set in_obstructions 1
    }
    continue
  }
  if { [lindex $words 0] eq "LAYER" || $words eq "END" } {
    if { [llength $layer_rects] } {
      lappend output $layer_line {*}$layer_rects
    }
    set layer_rects {}
    set layer_line $line
    if { $words eq "END" } {
      lappend output $line
      set in_obstructions 0
      set layer_line ""
    }
    continue
  }
  if { [llength $words] != 6 || [lindex $words 0] ne "RECT" || [lindex $words 5] ne ";" || $layer_line eq "" } {
    utl::error FLW 182 "abstract: cannot clip the obstruction line '[string trim $line]' of $path."
  }
  lassign [lmap value [lrange $words 1 4] {expr {round($value * $micron)}}] x0 y0 x1 y1
  foreach box $die_boxes {
    lassign $box left bottom right top
    set clip_x0 [expr {max(min($x0, $x1), $left)}]
    set clip_y0 [expr {max(min($y0, $y1), $bottom)}]
    set clip_x1 [expr {min(max($x0, $x1), $right)}]
    set clip_y1 [expr {min(max($y0, $y1), $top)}]
    if { $clip_x0 < $clip_x1 && $clip_y0 < $clip_y1 } {
      lappend layer_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($clip_x0) / $micron}] [expr {double($clip_y0) / $micron}] \
        [expr {double($clip_x1) / $micron}] [expr {double($clip_y1) / $micron}]]
    }
  }
}
if { $in_obstructions } {
  utl::error FLW 183 "abstract: the OBS section of $path has no END."
}

set file [open $path.new w]
puts $file [join $output "\n"]
close $file
file rename -force $path.new $path
utl::info FLW 184 "abstract: obstructions of $path cut to the [llength $die_boxes] boxes of the die polygon."
