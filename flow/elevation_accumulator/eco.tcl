# TOP ECO ON THE ROUTED DATABASE
# Run top-i's sign-off found, on extracted parasitics, what the flow's
# estimates had passed: one hold miss of 4 ps at FF on a scan input, 42 slew
# misses on the update bus, and the router's last markers. This stage repairs
# slew, setup and hold on the routed wires and routes again only what it
# changed, with the nets of the router's leftover markers.

# EXTRACTED PARASITICS
# As in the front end's ECO: extraction rewrites the database's wires, so it
# runs in a session of its own (the front end's extraction script serves every
# level: it reads 5_route.odb of the level whose variables are loaded) and
# this one reads its SPEF.
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_route_eco.spef
exec openroad -no_splash -exit -threads 8 $::env(PROJECT_DIR)/flow/front_end/eco_extract.tcl \
  > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# OPEN PARTITIONS
# As in the global route stage (route_open.tcl), the partitions take masters
# without obstructions, so that the incremental global route may cross them
# on M7. Run top-j's first ECO routed its resized disparity nets again with
# the partitions closed, around the front end, and they missed setup by up to
# 628 ps. route_close.tcl puts the views back before detailed routing.
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl

# Pins, cells and places of every net before the edits, to find the nets to
# route again (as in the front end's ECO).
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_signature $net]
  }
}

# Nets that the router's last pass left in a marker (5_route_drc.rpt lists
# them as net:NAME) are routed again too.
set marked {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $report] } {
  set file [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if { [string match net:* $name] } {
      continue
    }
    set name [string map {\\ {}} $name]
    if { $name ni {VDD VSS} } {
      dict set marked $name 1
    }
  }
  close $file
}
utl::info FLW 52 "ECO: [dict size $marked] nets in the router's leftover markers."

remove_fillers
global_route -start_incremental -allow_congestion

# The marked nets also get new guides. A net whose connections are untouched
# keeps its old guides in the incremental global route, so its driver is
# taken off and put back, which makes the router take the net up again. In
# the first run of this stage, three scan nets kept guides along M7 over tile
# 0's east edge and shorted an M6 jog into the tile's obstruction in all 64
# passes (marked nets alone: 3 markers left).
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  $driver disconnect
  $driver connect $net
}

# SLEW, SETUP AND HOLD
source $::env(TOP_LIMITS_TCL)
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# PLACEMENT
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
set remarked 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
  if { $same && ![dict exists $marked $name] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { $same } {
    incr remarked
  } else {
    incr changed
  }
}
utl::info FLW 50 "ECO: $changed changed nets and $remarked marked nets to route again."

# ROUTING
global_route -end_incremental -allow_congestion
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_close.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 32 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
