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
set_propagated_clock [all_clocks]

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

# PARASITICS
# The SPEF first, for the port registers' clock arrival below.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# PORT REGISTERS' CLOCK ARRIVAL
# Sign-off holds each register on a port path within 5% of the period of the
# mean clock arrival of those registers (its clocks check). Run top-k's tree
# left u_dispatch.row_base_old[9], the last flop of scan chain 3, 47.3 ps
# after the mean at SS against 47.15 ps: its leaf driver clkbuf_leaf_108 ends
# a 100 ps wire from its parent. A port register further than port_move of the
# period from its clock's mean moves to the nearest leaf net of that clock,
# within port_reach um, whose registers arrive within port_near of the mean.
# This session's timer counts derates and a register set of its own, so its
# figures differ from sign-off's: on run top-k's routed database it put
# row_base_old[9] 32.7 ps (3.5%) after a mean of 516.9 ps, hence 3% here.
set port_move 0.03
set port_near 0.015
set port_reach 40.0
proc register_of { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    return ""
  }
  return [$inst getName]
}
# Port registers as sign-off counts them: the end of the worst path from
# each input, the start of the worst path to each output.
set port_registers {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -from [all_inputs -no_clocks]] {
  set pin [$end pin]
  if { ![$pin is_top_level_port] } {
    set name [register_of $pin]
    if { $name ne "" } { dict set port_registers $name 1 }
  }
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -to [all_outputs]] {
  set pin [get_property $end startpoint]
  if { ![$pin is_top_level_port] } {
    set name [register_of $pin]
    if { $name ne "" } { dict set port_registers $name 1 }
  }
}
set moved 0
set moved_pins {}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set ports {}
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } { continue }
    set arrival [get_property $pin arrival_max_rise]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] $arrival
    if { [dict exists $port_registers [$inst getName]] } {
      dict set ports [$inst getName] [list $iterm $arrival $pin]
    }
  }
  if { [dict size $ports] == 0 } { continue }
  set sum 0.0
  dict for {name entry} $ports { set sum [expr {$sum + [lindex $entry 1]}] }
  set mean [expr {$sum / [dict size $ports]}]
  utl::info FLW 53 [format "ECO: %d port registers of %s, mean clock arrival %.1f ps." \
    [dict size $ports] [get_name $clock] $mean]
  dict for {name entry} $ports {
    lassign $entry iterm arrival sta_pin
    if { abs($arrival - $mean) <= $port_move * $period } { continue }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance $port_reach
    dict for {leaf arrivals} $leaves {
      set leaf_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if { abs($leaf_arrival - $mean) > $port_near * $period } { continue }
      set net [$block findNet $leaf]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { continue }
      lassign [$driver getAvgXY] found dx dy
      set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
        set best_arrival $leaf_arrival
      }
    }
    if { $best eq "" } {
      utl::warn FLW 54 [format "ECO: port register %s at %.1f ps has no leaf within %.0f um near the mean." \
        $name $arrival $port_reach]
      continue
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    incr moved
    lappend moved_pins $sta_pin
    utl::info FLW 55 [format "ECO: port register %s moved from %s (%.1f ps) to %s (%.1f ps, %.1f um)." \
      $name $old $arrival [$best getName] $best_arrival $best_distance]
  }
}
utl::info FLW 56 "ECO: $moved port registers on another leaf."

# Placement estimates, then the SPEF over them: a net that the repair changes
# or creates is estimated again, where it would otherwise have no wire at
# all. In run top-k, whose ECO read the SPEF alone, repair_design put HB1xp67
# cells on 41 of its 43 long-wire buffers, and their nets reached up to 472 ps
# at SS at sign-off against 320 ps. The estimates come after every edit made
# on the database directly (the partitions' master swap, the marked nets'
# drivers, the port registers' clock pins): an estimate made before such an
# edit stops repair_design (EST-0104, inconsistent parasitics state).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# SLEW, SETUP AND HOLD
# The SDC holds scan_mode by case analysis in every mode, and repair_design
# takes a constant net as needing no repair; sign-off still judges its slew
# (run top-k: 335 ps at SS on scan_mode, which has four loads 120 um and more
# from its pin). It is repaired with the case analysis lifted.
# The setup margin of 30 ps covers the flat timing's later launch on the
# profile outputs: run top-k met setup at sign-off by 18.0 ps on
# prof_tdata[49], which missed by 3.1 ps in the flat timing.
source $::env(TOP_LIMITS_TCL)
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 30
# A moved port register's new clock wire is not in the SPEF (STA-1651), so
# its capture clock is seen early here and the hold repair under-pads its
# inputs: run top-m signed off hold at FF with +1.1 ps on such a path. The
# hold repair sees 15 ps more hold uncertainty on those clock pins (23 ps
# against the limits' 8 ps); the setup side keeps the limits' figure. In the
# trial run top-n this gave +9.3 ps hold at FF with setup unchanged.
if { [llength $moved_pins] > 0 } {
  set_clock_uncertainty -hold 23 $moved_pins
}
repair_timing -hold -hold_margin 10
if { [llength $moved_pins] > 0 } {
  unset_clock_uncertainty -hold $moved_pins
}
report_check_types -max_slew -violators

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
