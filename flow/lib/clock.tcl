# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net whose driver is nearest to it, so
# that it is clocked with the registers around it.
set leaf_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isSequential] } {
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

foreach pin $::macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {name driver} $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $name
      set nearest_distance $distance
    }
  }
  $pin connect [[ord::get_db_block] findNet $nearest]
  puts [format "Macro clock pin %s/%s on %s, %.1f um from its driver" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $nearest [ord::dbu_to_microns $nearest_distance]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the functional constraints are read again with propagated clocks.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_min_period

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
