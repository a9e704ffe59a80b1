# FAR CLOCK SINKS
# The tree builder gave one BUFx24 leaf in the channel between tiles 0 and 1
# two registers 75 and 85 um away, one in the south strip and one in the
# spine, and their clock slew reached 169 ps at TT against 60 ps (run top-i).
# A register more than FAR_SINK um from its leaf driver gets a leaf buffer of
# its own beside it, fed from the net that feeds its leaf driver, so that it
# stays at the leaf's depth of the tree.
set far_sink 40.0
set block [ord::get_db_block]
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_count 0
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
    set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_far_${far_count}]
    set far_net [odb::dbNet_create $block clknet_far_${far_count}]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $far_net
    $iterm disconnect
    $iterm connect $far_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Far clock sink %s/%s, %.1f um from %s: own leaf %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $distance [$driver_inst getName] [$buffer getName]]
    incr far_count
  }
}
utl::info FLW 71 "Far clock sinks: $far_count given a leaf buffer of their own."

source $::env(TOP_LIMITS_TCL)
source $::env(FLOW_LIB)/clock.tcl
