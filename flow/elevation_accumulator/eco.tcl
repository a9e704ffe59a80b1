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
# The mean is sign-off's, over every register of the clock that is not in a
# macro (::clock_arrival::measure). Run top-v's ECO took the port registers'
# own mean (571.4 ps at SS), saw the profile port's registers within 3% of it
# and moved none of them, and sign-off, whose mean was 532.8 ps, put
# prof_tlast 63.2 ps after it. This session's parasitics are not sign-off's,
# hence 3% here. The same limits hold at each corner.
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
# Both corners count. A leaf at the end of a long wire comes relatively later
# at FF, where the input ports' hold binds: in run top-u's tree the leaf
# driver clkbuf_leaf_102, behind a long-wire buffer, put the profile port's
# registers 9 ps before the mean at SS but 110 ps after it at FF, and the
# hold repair could not add the 57 ps that prof_tready's paths then lacked
# without breaking their setup.
source /opt/signoff/sdc.tcl
set port_corners {slow fast}
proc port_arrivals { sta_pin clock_name } {
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  set found {}
  foreach corner $::port_corners {
    if { ![dict exists $times $clock_name $corner] } {
      return {}
    }
    dict set found $corner [sta::time_sta_ui [dict get $times $clock_name $corner]]
  }
  return $found
}
set moved 0
set moved_pins {}
set moved_nets {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set ports {}
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } { continue }
    set arrivals [port_arrivals $pin $clock_name]
    if { $arrivals eq "" } { continue }
    set net [$iterm getNet]
    dict lappend leaves [$net getName] $arrivals
    if { [dict exists $port_registers [$inst getName]] } {
      dict set ports [$inst getName] [list $iterm $arrivals $pin]
    }
  }
  if { [dict size $ports] == 0 } { continue }
  lassign [::clock_arrival::measure $clock] - clock_registers clock_means
  set means {}
  foreach corner $port_corners {
    if { ![dict exists $clock_means $corner] } {
      utl::error FLW 185 "ECO: no mean clock arrival of $clock_name at corner $corner."
    }
    dict set means $corner [sta::time_sta_ui [dict get $clock_means $corner]]
  }
  utl::info FLW 53 [format "ECO: %d port registers of %s; mean clock arrival of its %d registers %.1f ps (SS) and %.1f ps (FF)." \
    [dict size $ports] $clock_name [dict size $clock_registers] [dict get $means slow] [dict get $means fast]]
  set leaf_means {}
  dict for {leaf entries} $leaves {
    foreach corner $port_corners {
      set sum 0.0
      foreach entry $entries { set sum [expr {$sum + [dict get $entry $corner]}] }
      dict set leaf_means $leaf $corner [expr {$sum / [llength $entries]}]
    }
  }
  dict for {name entry} $ports {
    lassign $entry iterm arrivals sta_pin
    set far 0
    foreach corner $port_corners {
      if { abs([dict get $arrivals $corner] - [dict get $means $corner]) > $port_move * $period } { set far 1 }
    }
    if { !$far } { continue }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance $port_reach
    dict for {leaf corners} $leaf_means {
      set near 1
      foreach corner $port_corners {
        if { abs([dict get $corners $corner] - [dict get $means $corner]) > $port_near * $period } { set near 0 }
      }
      if { !$near } { continue }
      set net [$block findNet $leaf]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { continue }
      lassign [$driver getAvgXY] found dx dy
      set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
        set best_corners $corners
      }
    }
    if { $best eq "" } {
      utl::warn FLW 54 [format "ECO: port register %s at %.1f ps (SS) and %.1f ps (FF) has no leaf within %.0f um near the mean." \
        $name [dict get $arrivals slow] [dict get $arrivals fast] $port_reach]
      continue
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $best
    incr moved
    lappend moved_pins $sta_pin
    dict set moved_nets $old 1
    dict set moved_nets [$best getName] 1
    utl::info FLW 55 [format "ECO: port register %s moved from %s (%.1f and %.1f ps) to %s (%.1f and %.1f ps, %.1f um)." \
      $name $old [dict get $arrivals slow] [dict get $arrivals fast] [$best getName] \
      [dict get $best_corners slow] [dict get $best_corners fast] $best_distance]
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
# The leaf nets that gained or lost a port register keep their estimates: the
# SPEF has their old wires only, and read over the estimate it left each moved
# clock pin without a wire (STA-1651), so the hold repair saw its capture
# clock early (run top-m: +1.1 ps at FF at sign-off). Their sections are left
# out of a copy of the SPEF.
set repair_spef $::env(ECO_SPEF)
if { [dict size $moved_nets] > 0 } {
  set repair_spef $::env(RESULTS_DIR)/5_route_eco_moved.spef
  set file [open $::env(ECO_SPEF)]
  set text [read $file]
  close $file
  set skipped {}
  foreach {all index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
    if { [dict exists $moved_nets $name] } {
      dict set skipped $index 1
    }
  }
  if { [dict size $skipped] != [dict size $moved_nets] } {
    utl::error FLW 57 "ECO: [dict size $skipped] of [dict size $moved_nets] moved clock nets found in the SPEF."
  }
  set out [open $repair_spef w]
  set keep 1
  foreach line [split $text "\n"] {
    if { [regexp {^\*D_NET (\S+) } $line all index] } {
      set keep [expr {![dict exists $skipped $index]}]
    }
    if { $keep } {
      puts $out $line
    }
  }
  close $out
  utl::info FLW 58 "ECO: [dict size $moved_nets] leaf nets of moved port registers estimated, not read from the SPEF."
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $repair_spef
}
foreach pin $moved_pins {
  utl::info FLW 59 [format "ECO: moved clock pin %s at %.1f ps (SS, latest) and %.1f ps (FF, earliest) on estimates." \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# PORT BUDGETS IN FLAT TIMING
# The constraints count each port's budget from the register nearest the
# mean clock arrival of the level's registers (at_mean_arrival). Here that
# mean takes the top's own registers; in the flat timing (make
# signoff-flat-timing) it takes the partitions' registers too. Run top-p's
# tree clocked the top's registers later than the design's mean, and the flat
# reference came 15 ps before the top's at FF, so a scan input into a top
# register met hold by 5.0 ps at the top and missed by 10.0 ps flat. The flat
# mean is placed here from each partition's clock pin arrival and the
# register count and mean insertion that its views record for the pin's slew
# (flow/lib/views.tcl). The registers that end a hold path from an input
# port of that clock take the difference, at the larger of the two corners'
# figures, as more hold uncertainty in the hold repair below.
source /opt/signoff/sdc.tcl
set flat_clock core_clk
set flat_corners {slow fast}
proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}
proc arrival_at { pin clock corner } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times $clock $corner] } {
    utl::error FLW 163 "ECO: no $clock arrival at [get_full_name $pin] at corner $corner."
  }
  return [ps [dict get $times $clock $corner]]
}
lassign [::clock_arrival::measure $flat_clock] - top_pins top_means
set top_count [dict size $top_pins]
set sdc_text [read [set file [open $::env(RESULTS_DIR)/5_route.sdc]]]
close $file
if { ![regexp "\\-clock \\\[get_clocks \\{$flat_clock\\}\\\] -min -add_delay -reference_pin \\\[get_pins \\{(\\S+)\\}\\\]" \
  $sdc_text -> reference_name] } {
  utl::error FLW 164 "ECO: no input delay of $flat_clock with a reference pin in 5_route.sdc."
}
if { ![regexp "set_clock_uncertainty -hold (\\S+) $flat_clock" $sdc_text -> hold_uncertainty] } {
  utl::error FLW 165 "ECO: no hold uncertainty of $flat_clock in 5_route.sdc."
}
set reference_pin [get_pins $reference_name]
set view_dirs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [regexp {^(.*/views)/([^/]+)\.lef$} $lef -> dir master] } {
    dict set view_dirs $master $dir
  }
}
# The partitions stand on their open masters here (route_open.tcl).
set partitions {}
foreach inst [$block getInsts] {
  set master [regsub {_open$} [[$inst getMaster] getName] {}]
  if { [dict exists $view_dirs $master] } {
    dict lappend partitions $master $inst
  }
}
dict for {master dir} $view_dirs {
  if { ![dict exists $partitions $master] } {
    utl::error FLW 171 "ECO: no instance of the partition $master, whose views the level reads."
  }
}
set flat_margins {}
foreach corner $flat_corners {
  set count $top_count
  set sum [expr {$top_count * [ps [dict get $top_means $corner]]}]
  foreach inst [concat {*}[dict values $partitions]] {
    set master [regsub {_open$} [[$inst getMaster] getName] {}]
    set record [dict get $view_dirs $master]/${master}_$corner.clock
    if { ![file readable $record] } {
      utl::error FLW 166 "ECO: no clock record $record."
    }
    set text [read [set file [open $record]]]
    close $file
    if { ![regexp -line {^registers (\d+)$} $text -> registers]
      || ![regexp -line "^clock $flat_clock$" $text]
      || ![regexp -line {^mean_insertion_ps (\S+)$} $text -> insertion] } {
      utl::error FLW 167 "ECO: $record does not give the registers and mean insertion of $flat_clock."
    }
    set pin_arrival [arrival_at [get_pins [$inst getName]/clk] $flat_clock $corner]
    set count [expr {$count + $registers}]
    set sum [expr {$sum + $registers * ($pin_arrival + $insertion)}]
    utl::info FLW 168 [format "ECO: %s at %s: clock pin at %.1f ps, %d registers %.1f ps behind it." \
      [$inst getName] $corner $pin_arrival $registers $insertion]
  }
  set flat_mean [expr {$sum / $count}]
  set reference [arrival_at $reference_pin $flat_clock $corner]
  set difference [expr {$reference - $flat_mean}]
  utl::info FLW 169 [format "ECO: %s at %s: top mean %.1f ps over %d registers, reference %s at %.1f ps; flat mean %.1f ps over %d registers; difference %.1f ps." \
    $flat_clock $corner [ps [dict get $top_means $corner]] $top_count $reference_name $reference $flat_mean $count $difference]
  dict set flat_margins $corner [expr {max(0.0, $difference)}]
}
# The registers at the end of a hold path from an input port: their clock
# pins and those paths' data pins, by register.
set flat_hold_clock {}
set flat_hold_data {}
set clock_pin_of {}
foreach pin [all_registers -clock [get_clocks $flat_clock] -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -from [all_inputs -no_clocks]] {
  set pin [$end pin]
  if { [$pin is_top_level_port] } {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if { [dict exists $clock_pin_of $name] } {
    dict set flat_hold_clock $name [dict get $clock_pin_of $name]
    dict lappend flat_hold_data $name $pin
  }
}
# The hold repair runs at both corners with one uncertainty, so it first
# takes the smaller corner's difference on every such register and then the
# larger one on the registers that still lack it at that corner.
set flat_first [tcl::mathfunc::min {*}[dict values $flat_margins]]
utl::info FLW 170 [format "ECO: %d registers on hold paths from input ports take %.1f ps more hold uncertainty (%.1f ps) in the hold repair." \
  [dict size $flat_hold_clock] $flat_first [expr {$hold_uncertainty + $flat_first}]]

# HOLD FROM THE PARTITIONS
# A partition's timing view gives its outputs' earliest change for one clock
# pin slew and without the partition's own derated cells. Run top-v met hold
# at FF by 2.5 ps at the top, and the flat timing missed by 12.2 ps on tile
# 0's rsp_weight[5] to u_readout.capture_weight[5]. The registers at the end
# of a hold path from a partition's output take partition_hold_extra more
# hold uncertainty in the hold repair.
set partition_hold_extra 15.0
set partition_outputs {}
foreach inst [concat {*}[dict values $partitions]] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      lappend partition_outputs [get_pins [$inst getName]/[$mterm getName]]
    }
  }
}
set partition_hold_clock {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -through $partition_outputs] {
  set name [get_full_name [get_cells -of_objects [$end pin]]]
  if { [dict exists $clock_pin_of $name] } {
    dict set partition_hold_clock $name [dict get $clock_pin_of $name]
  }
}
if { [dict size $partition_hold_clock] == 0 } {
  utl::error FLW 186 "ECO: no register at the end of a hold path from the [llength $partition_outputs] partition outputs."
}
utl::info FLW 187 [format "ECO: %d registers on hold paths from %d partition outputs take %.1f ps more hold uncertainty." \
  [dict size $partition_hold_clock] [llength $partition_outputs] $partition_hold_extra]

# SLEW, SETUP AND HOLD
# The SDC holds scan_mode by case analysis in every mode, and repair_design
# takes a constant net as needing no repair; sign-off still judges its slew
# (run top-k: 335 ps at SS on scan_mode, which has four loads 120 um and more
# from its pin). It is repaired with the case analysis lifted.
# The setup margin of 30 ps covers the flat timing's later launch on the
# profile outputs: run top-k met setup at sign-off by 18.0 ps on
# prof_tdata[49], which missed by 3.1 ps in the flat timing. The hold repair
# keeps the same setup margin: in run top-q it padded the path from
# prof_tready to prof_tdata[3] for the flat reference's hold margin with a
# 104 ps hold buffer that its estimates passed, and the final report missed
# setup at SS by 13.9 ps on that path.
source $::env(TOP_LIMITS_TCL)
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 30
set hold_margin 10
set flat_clock_pins [dict values $flat_hold_clock]
if { [llength $flat_clock_pins] > 0 && $flat_first > 0.0 } {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $flat_first}] $flat_clock_pins
}
set partition_clock_pins {}
dict for {name pin} $partition_hold_clock {
  if { ![dict exists $flat_hold_clock $name] || $flat_first < $partition_hold_extra } {
    lappend partition_clock_pins $pin
  }
}
if { [llength $partition_clock_pins] > 0 } {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $partition_hold_extra}] $partition_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 30
set flat_second {}
dict for {corner margin} $flat_margins {
  if { $margin <= $flat_first || [dict size $flat_hold_clock] == 0 } {
    continue
  }
  set data_pins [concat {*}[dict values $flat_hold_data]]
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
    -from [all_inputs -no_clocks] -to $data_pins] {
    set name [get_full_name [get_cells -of_objects [$end pin]]]
    set slack [get_property $end slack]
    if { $slack < $hold_margin + $margin - $flat_first } {
      set pin [dict get $flat_hold_clock $name]
      set uncertainty [expr {$hold_uncertainty + $margin}]
      if { ![dict exists $flat_second $pin] || [dict get $flat_second $pin] < $uncertainty } {
        dict set flat_second $pin $uncertainty
      }
      utl::info FLW 172 [format "ECO: %s at %s: hold slack %.1f ps from an input port, short of %.1f ps." \
        $name $corner $slack [expr {$hold_margin + $margin - $flat_first}]]
    }
  }
}
if { [dict size $flat_second] > 0 } {
  dict for {pin uncertainty} $flat_second {
    set_clock_uncertainty -hold $uncertainty $pin
  }
  utl::info FLW 173 "ECO: [dict size $flat_second] registers repaired again with the larger corner's difference."
  repair_timing -hold -hold_margin $hold_margin -setup_margin 30
}
# INPUT HOLD PATHS LEFT SHORT
# Hold repair buffers a register's D pin, which also delays the setup paths
# into it. Run top-u's repair left prof_tready's path to
# u_profile_stream.prof_tdata[58] 26 ps short at FF in this session's view:
# the profile port's leaf clock came late at FF, and the setup slack at the D
# pin, through the output registers' load enable, left no room. The input's
# own branch reaches the register's last gate on a pin of its own, whose
# setup slack is large. A path from an input port still short of the hold
# margin gets a buffer at the input pin nearest its register whose setup
# slack exceeds the setup margin by input_hold_room, up to four rounds. The
# new nets have no parasitics until routing, which makes their hold look
# shorter, not longer. Any error here leaves the database as the repair left
# it.
set input_hold_cell BUFx2_ASAP7_75t_R
set input_hold_room 40.0
set input_hold_added 0
if { [catch {
  for { set round 0 } { $round < 4 } { incr round } {
    set targets {}
    foreach corner {slow fast} {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -slack_max $hold_margin -from [all_inputs -no_clocks]] {
        set pins {}
        foreach point [get_property $end points] {
          lappend pins [get_property $point pin]
        }
        lappend targets $pins
      }
    }
    if { [llength $targets] == 0 } {
      break
    }
    set placed {}
    foreach pins $targets {
      for { set i [expr {[llength $pins] - 2}] } { $i > 0 } { incr i -1 } {
        set pin [lindex $pins $i]
        if { [get_property $pin direction] ne "input" || [$pin is_top_level_port] } {
          continue
        }
        set name [get_full_name $pin]
        if { [dict exists $placed $name] } {
          break
        }
        if { [get_property $pin slack_max] < 30.0 + $input_hold_room } {
          continue
        }
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $input_hold_cell -net $net -load_pins $pin \
          -buffer_name input_hold_${input_hold_added} -net_name input_hold_net_${input_hold_added}
        dict set placed $name 1
        incr input_hold_added
        break
      }
    }
    if { [dict size $placed] == 0 } {
      break
    }
  }
} message] } {
  utl::warn FLW 89 "ECO: input hold buffers stopped: $message"
}
utl::info FLW 90 "ECO: $input_hold_added buffers on input hold paths."
if { [llength $flat_clock_pins] > 0 } {
  unset_clock_uncertainty -hold $flat_clock_pins
}
if { [llength $partition_clock_pins] > 0 } {
  unset_clock_uncertainty -hold $partition_clock_pins
}
report_check_types -max_slew -violators

# PLACEMENT
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
set remarked 0
set rerouted {}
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
  lappend rerouted $name
}
utl::info FLW 50 "ECO: $changed changed nets and $remarked marked nets to route again."

# ROUTING
# The nets that reach no partition pin take guides clear of the partitions'
# edges (edge_guides.tcl), since the incremental route lays them with the
# partitions open. Run top-s's ECO left two shorts on one such net, and the
# marker stage after it routed the whole die again for 23 minutes.
global_route -end_incremental -allow_congestion
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_close.tcl
source $::env(PROJECT_DIR)/flow/elevation_accumulator/edge_guides.tcl
set edge_targets {}
foreach name $rerouted {
  if { ![on_partition [$block findNet $name]] } {
    lappend edge_targets $name
  }
}
utl::info FLW 85 "ECO: [llength $edge_targets] of [llength $rerouted] nets to route again reach no partition pin."
if { [llength $edge_targets] > 0 } {
  write_db $::env(RESULTS_DIR)/5_4_eco_guides.odb
  replace_edge_guides $block $edge_targets 5_4_eco_guides.odb $::env(LOG_DIR)/5_4_eco_guides.log
  file delete $::env(RESULTS_DIR)/5_4_eco_guides.odb
}
# PINS WITHOUT ACCESS
# The router can stop on a pin that has no access point (DRT-1231), on a net
# that the ECO did not touch: run top-u's ECO stopped 24 seconds into its route
# on u_ahb_registers.reference_variance[18]'s D pin. The error names the pin
# only in the log, so it is read from there; that net's wires are destroyed
# in a new incremental global route and the route runs again, at most four
# times.
proc access_failure { log } {
  set file [open $log]
  set text [read $file]
  close $file
  set found ""
  foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set found $pin
  }
  return $found
}
set access_nets {}
for { set attempt 0 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 32 -verbose 1 } message] } {
    break
  }
  set pin [access_failure $::env(LOG_DIR)/5_4_eco.log]
  if { $pin eq "" || $attempt == 4 } {
    error $message
  }
  set iterm [$block findITerm [string map {\\ ""} $pin]]
  if { $iterm eq "NULL" } {
    set iterm [$block findITerm $pin]
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 86 "ECO: the router's pin without access $pin is not found."
  }
  set net [$iterm getNet]
  if { [lsearch -exact $access_nets [$net getName]] >= 0 } {
    utl::error FLW 87 "ECO: the pin $pin has no access again after its net was routed again."
  }
  lappend access_nets [$net getName]
  utl::warn FLW 88 "ECO: $pin has no access point; its net [$net getName] is routed again."
  global_route -start_incremental -allow_congestion
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    $driver disconnect
    $driver connect $net
  }
  global_route -end_incremental -allow_congestion
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
