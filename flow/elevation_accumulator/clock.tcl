# FAR CLOCK SINKS
# The tree builder gave one BUFx24 leaf in the channel between tiles 0 and 1
# two registers 75 and 85 um away, one in the south strip and one in the
# spine, and their clock slew reached 169 ps at TT against 60 ps (run top-i).
# A register more than FAR_SINK um from its driver gets a leaf buffer of its
# own beside it. The buffer hangs from the register's own clock net or from
# the net before its driver, whichever brings the register nearer the mean
# clock arrival of its clock's registers at SS. Always hung before the driver,
# it clocked a fabric register that the builder had left on a branch net
# 100 ps ahead of its scan neighbour in run top-o, and hold repair stopped at
# -43 ps on the scan path between them.
set far_sink 40.0
set far_buffer_delay 30.0
set block [ord::get_db_block]
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_mean {}
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if { $count > 0 } {
    dict set clock_mean [get_name $clock] [expr {$sum / $count}]
  }
}

set far_sinks {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" } {
    continue
  }
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if { $distance <= $far_sink } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set mean [dict get $clock_mean $clock]
    set before [expr {[get_property [get_pins [$driver_inst getName]/A] arrival_max_rise] + $far_buffer_delay}]
    set after [expr {[get_property $pin arrival_max_rise] + $far_buffer_delay}]
    set feed [expr {abs($after - $mean) < abs($before - $mean) ? $net : [$input getNet]}]
    lappend far_sinks [list $iterm $feed $x $y $distance [$driver_inst getName] $mean]
  }
}

set far_count 0
foreach sink $far_sinks {
  lassign $sink iterm feed x y distance leaf mean
  set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_far_${far_count}]
  set far_net [odb::dbNet_create $block clknet_far_${far_count}]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $far_net
  $iterm disconnect
  $iterm connect $far_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Far clock sink %s/%s, %.1f um from %s: own leaf %s on %s (clock mean %.1f ps)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $distance $leaf [$buffer getName] [$feed getName] $mean]
  incr far_count
}
utl::info FLW 71 "Far clock sinks: $far_count given a leaf buffer of their own."

source $::env(TOP_LIMITS_TCL)
source $::env(FLOW_LIB)/clock.tcl
