# PORT BUFFERS
# Sign-off wants a buffer at every port that switches; run top-i had none
# (DONT_BUFFER_PORTS) and 166 ports met logic or a partition pin directly.
# They are inserted here, after the south strip's members are in place, and
# not by the flow before global placement, so that strip.tcl's removal of
# buffers on the strip's nets leaves them alone.
#
# The disparity ports sit on the west edge beside the front end. Their buffers
# go into the column of rows between them and the front end, at the port's
# height, so that each stays a few microns from both ends. (Run top-j put them
# in the rows north of the front end, and its disparity inputs missed setup by
# up to 628 ps once the ECO had routed them again around the front end.) The
# buffers of the profile ports join the south strip, where those ports are.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

set core_x [[$block getCoreArea] xMin]
set strip [$block findRegion south_strip]
set count 0
set disparity 0
set profile 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set name [$bterm getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    incr count
    if { [string match disp_* $name] } {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      $inst setLocation $core_x $pin_y
      $inst setPlacementStatus PLACED
      incr disparity
    } elseif { [string match prof_* $name] } {
      $strip addInst $inst
      incr profile
    }
  }
}
utl::info FLW 70 "Port buffers: $count, $disparity of them for disparity ports west of the front end, $profile in the south strip."
