# SOUTH STRIP
# The global placer does not keep the south strip's members inside it, and
# the legalizer only sees rows. Members that global placement left outside
# the strip (up to 146 um away in run top-f) move into it at the same x,
# before the resize step and legalization.
set block [ord::get_db_block]
set strip [$block findRegion south_strip]
set box [lindex [$strip getBoundaries] 0]
set moved 0
foreach inst [$strip getRegionInsts] {
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
  if { $new_x != $x || $new_y != $y } {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
utl::info FLW 32 "South strip: $moved of [llength [$strip getRegionInsts]] members moved into it."

# FAR LOADS OF THE STRIP'S GATES
# A strip gate whose net also reaches the hub had its buffer tree built along
# the way there: prof_tready's decode reached its 64 output registers through
# a buffer 95 um up in the channel and back (-43 ps at the clock step, run
# top-g). Buffers already on these nets go, and each net's loads outside the
# strip get a buffer of their own beside the driver, so that the repair
# steps build the local fanout in the strip.
set top_edge [$box yMax]
set removed {}
foreach inst [$strip getRegionInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set front [list [$iterm getNet]]
    while { [llength $front] > 0 } {
      set next {}
      foreach net $front {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if { [$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]] && ![dict exists $removed [$cell getName]] } {
            dict set removed [$cell getName] 1
            lappend next [[$cell findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
  }
}
if { [dict size $removed] > 0 } {
  remove_buffers {*}[dict keys $removed]
}

set split 0
foreach inst [$strip getRegionInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set far {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [lindex [[$load getInst] getLocation] 1] > $top_edge } {
        lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if { [llength $far] > 0 && [llength $far] < [llength [$net getITerms]] - 1 } {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name strip_far_$split -net_name strip_far_net_$split
      incr split
    }
  }
}
utl::info FLW 33 "South strip: [dict size $removed] buffers removed, $split nets split at the strip's edge."
source $::env(TOP_PORT_BUFFERS_TCL)
