# MACRO CLOCK LEAVES
# The point FIFO's two clock pins take 25 fF each, and on a register leaf they
# took its slew to 76 ps at TT, over the 60 ps limit (run fe-d). Each macro
# gets a BUFx24 leaf of its own, fed from the net above the nearest register
# leaf, so that it is clocked at the registers' depth.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      dict set leaf_drivers [$net getName] $driver
    }
  }
}

set macro_pins {}
foreach pin $::macro_clock_pins {
  dict lappend macro_pins [[$pin getInst] getName] $pin
}
set index 0
dict for {name pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {leaf driver} $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[[$nearest getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_${index}]
  set net [odb::dbNet_create $block clknet_macro_${index}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Macro $name: [llength $pins] clock pins on [$net getName], fed from [$feed getName]"
  incr index
}
set ::macro_clock_pins {}

source $::env(PROJECT_DIR)/flow/front_end/fanout.tcl
source $::env(FLOW_LIB)/clock.tcl
