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

# PARTITION CLOCK ALIGNMENT
# The tree builder balances each partition's clock pin against the latest
# insertion of its view (the average of its rise and fall clock_tree_path),
# while the partitions' registers sit on average earlier than that. In run
# top-r, after routing, the partitions' registers came on average 30 to 67 ps
# (SS) and 2 to 32 ps (FF) before the top's registers (the ECO's FLW 168 and
# 169), so the flat timing counted the port budgets from a mean 47.5 ps (SS)
# and 14.9 ps (FF) earlier than the top's own, and its output paths from top
# registers lost that much setup. Here each partition's clock pin gets
# buffers ahead of it until the mean clock arrival of its registers (pin
# arrival plus the mean insertion that its views record, flow/lib/views.tcl)
# is within half a buffer's delay of the top registers' mean at SS, where the
# output setup binds. The other corner's figures are reported alongside.
# In run top-s nine buffers brought all five partitions within 3.5 ps (SS)
# and 7.7 ps (FF) of the top's mean on these estimates; after routing the
# flat mean came 8.9 ps (SS) and 9.8 ps (FF) after the top's (the ECO's
# FLW 169), and flat timing no longer binds at the ports.
source /opt/signoff/sdc.tcl
set align_clock core_clk
set align_corner slow
set align_corners {slow fast}
set align_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set align_rounds 6
proc align_ps { seconds } {
  return [sta::time_sta_ui $seconds]
}
proc align_arrival { pin clock corner } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times $clock $corner] } {
    utl::error FLW 174 "Clock alignment: no $clock arrival at [get_full_name $pin] at corner $corner."
  }
  return [align_ps [dict get $times $clock $corner]]
}
set align_dirs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [regexp {^(.*/views)/([^/]+)\.lef$} $lef -> dir master] } {
    dict set align_dirs $master $dir
  }
}
set align_insts {}
set align_insertion {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $align_dirs $master] } {
    continue
  }
  lappend align_insts $inst
  foreach corner $align_corners {
    set record [dict get $align_dirs $master]/${master}_$corner.clock
    if { ![file readable $record] } {
      utl::error FLW 175 "Clock alignment: no clock record $record."
    }
    set text [read [set file [open $record]]]
    close $file
    if { ![regexp -line "^clock $align_clock$" $text] || ![regexp -line {^mean_insertion_ps (\S+)$} $text -> insertion] } {
      utl::error FLW 176 "Clock alignment: $record does not give the mean insertion of $align_clock."
    }
    dict set align_insertion $master $corner $insertion
  }
}
dict for {master dir} $align_dirs {
  if { ![dict exists $align_insertion $master] } {
    utl::error FLW 177 "Clock alignment: no instance of the partition $master, whose views the level reads."
  }
}
# Each measurement updates both the late and the early arrivals, since the
# mean takes the midpoint of the two.
proc align_gaps { insts clock corners insertion } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  lassign [::clock_arrival::measure $clock] - - top_means
  set gaps {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    foreach corner $corners {
      set pin_arrival [align_arrival [get_pins [$inst getName]/clk] $clock $corner]
      dict set gaps [$inst getName] $corner \
        [expr {[align_ps [dict get $top_means $corner]] - $pin_arrival - [dict get $insertion $master $corner]}]
    }
  }
  return [list $gaps [dict map {corner mean} $top_means { align_ps $mean }]]
}
set align_count 0
set align_step {}
set align_last {}
set align_chain {}
for { set round 0 } { $round <= $align_rounds } { incr round } {
  lassign [align_gaps $align_insts $align_clock $align_corners $align_insertion] gaps top_means
  set inserted 0
  foreach inst $align_insts {
    set name [$inst getName]
    set gap [dict get $gaps $name $align_corner]
    if { [dict exists $align_last $name] } {
      dict set align_step $name [expr {max(5.0, [dict get $align_last $name] - $gap)}]
    }
    set step [expr {[dict exists $align_step $name] ? [dict get $align_step $name] : 20.0}]
    utl::info FLW 178 [format "Clock alignment round %d: %s registers %.1f ps (SS) and %.1f ps (FF) before the top's mean (%.1f and %.1f ps)." \
      $round $name $gap [dict get $gaps $name fast] [dict get $top_means slow] [dict get $top_means fast]]
    dict unset align_last $name
    if { $round == $align_rounds || $gap <= $step / 2.0 } {
      continue
    }
    dict set align_last $name $gap
    set iterm [$inst findITerm clk]
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver [$feed getFirstOutput]
    if { $driver eq "NULL" } {
      lassign [list $pin_x $pin_y] driver_x driver_y
    } else {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    # Beside the pin, up to 10 um towards the driver, outside the partition.
    set length [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    set reach [expr {$length > 0 ? min(1.0, [ord::microns_to_dbu 10.0] / double($length)) : 0.0}]
    set x [expr {int($pin_x + $reach * ($driver_x - $pin_x))}]
    set y [expr {int($pin_y + $reach * ($driver_y - $pin_y))}]
    set buffer [odb::dbInst_create $block $align_master clkbuf_align_${align_count}]
    set net [odb::dbNet_create $block clknet_align_${align_count}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set align_chain $name $buffer
    incr align_count
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
# The last buffer ahead of each pin then takes the size that brings the
# partition's registers nearest the top's mean at SS.
set align_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
dict for {name buffer} $align_chain {
  set best ""
  foreach size $align_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    lassign [align_gaps [list [$block findInst $name]] $align_clock $align_corners $align_insertion] gaps
    set gap [dict get $gaps $name $align_corner]
    if { $best eq "" || abs($gap) < abs([lindex $best 1]) } {
      set best [list $size $gap [dict get $gaps $name fast]]
    }
  }
  lassign $best size gap gap_fast
  $buffer swapMaster [[ord::get_db] findMaster $size]
  utl::info FLW 180 [format "Clock alignment: %s takes %s ahead of %s/clk; its registers %.1f ps (SS) and %.1f ps (FF) before the top's mean." \
    [$buffer getName] $size $name $gap $gap_fast]
}
utl::info FLW 179 "Clock alignment: $align_count buffers ahead of the partitions' clock pins."

# PORT REGISTER ALIGNMENT
# Sign-off holds every register on a port path within 5% of the period of its
# clock's mean arrival over all registers. Run top-v's tree put the profile
# port's 66 output registers on leaves behind a long-wire buffer, 57 ps after
# the mean at SS on the ECO's parasitics, and the ECO found no leaf near the
# mean within its reach to move them to. Here each leaf net whose port
# registers stray more than port_align_limit of the period from the mean at
# either corner is driven again from the point of the tree that brings them
# nearest it: a late leaf's driver takes the input net of one of the buffers
# above it, and an early leaf's driver gets a buffer ahead of it. On run
# top-v's clock tree stage database, with these estimates, 17 leaf nets were
# driven again and their port registers came from up to 10.8% (SS) of the
# period from the mean to within 2.0%; the mean moved by 2.7 ps.
set port_align_limit 0.02
set port_align_depth 6
set port_align_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
proc port_align_register { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    return ""
  }
  return $inst
}
set port_align_registers {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -from [all_inputs -no_clocks]] {
  set pin [$end pin]
  if { ![$pin is_top_level_port] && [set inst [port_align_register $pin]] ne "" } {
    dict set port_align_registers [$inst getName] $inst
  }
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -to [all_outputs]] {
  set pin [get_property $end startpoint]
  if { ![$pin is_top_level_port] && [set inst [port_align_register $pin]] ne "" } {
    dict set port_align_registers [$inst getName] $inst
  }
}
# Worst distance from the clock's mean, in percent of the period, over the
# port registers on one leaf net, at each corner and at the worse one. One
# leaf moves the mean of some 1,700 registers by little, so the mean is
# measured once for each clock.
proc port_align_spread { clock leaf_pins means } {
  if { $::port_align_changed } {
    estimate_parasitics -placement
    set ::port_align_changed 0
  }
  # Arrivals only, which the timer finds up to the clock pins' level
  foreach pin $leaf_pins {
    get_property $pin arrival_max_rise
    get_property $pin arrival_min_rise
  }
  set period [get_property [get_clocks $clock] period]
  set worst {}
  dict for {corner mean} $means {
    set far 0.0
    foreach pin $leaf_pins {
      set offset [expr {[align_arrival $pin $clock $corner] - $mean}]
      if { abs($offset) > abs($far) } { set far $offset }
    }
    dict set worst $corner [expr {100.0 * $far / $period}]
  }
  set either [tcl::mathfunc::max {*}[lmap value [dict values $worst] { expr {abs($value)} }]]
  return [list $worst $either]
}
proc port_align_means { clock corners } {
  estimate_parasitics -placement
  set ::port_align_changed 0
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  lassign [::clock_arrival::measure $clock] - - means
  set found {}
  foreach corner $corners {
    dict set found $corner [align_ps [dict get $means $corner]]
  }
  return $found
}
# The leaf driver's input goes to net, behind a new buffer of size when one
# is named; a buffer from an earlier trial on this driver is removed first.
set ::port_align_changed 1
proc port_align_connect { input net size name } {
  set ::port_align_changed 1
  set block [ord::get_db_block]
  set old [$block findInst $name]
  if { $old ne "NULL" } {
    set old_net [[$old findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  } else {
    $input disconnect
  }
  if { $size eq "" } {
    $input connect $net
    return
  }
  lassign [[$input getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] $name]
  set buffer_net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $input connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set port_align_moved 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port_align_mean [port_align_means $clock_name $align_corners]
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $port_align_registers [[$iterm getInst] getName]] } {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  dict for {leaf leaf_pins} $leaves {
    lassign [port_align_spread $clock_name $leaf_pins $port_align_mean] before either
    if { $either <= 100.0 * $port_align_limit } {
      continue
    }
    set driver [[$block findNet $leaf] getFirstOutput]
    if { $driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL" } {
      utl::warn FLW 188 "Port alignment: leaf $leaf of $clock_name has no buffer driving it."
      continue
    }

    # Nets above the driver, nearest first
    set feed [$input getNet]
    set chain [list $feed]
    set above $feed
    for { set level 0 } { $level < $port_align_depth } { incr level } {
      set upper [$above getFirstOutput]
      if { $upper eq "NULL" || [set upper_input [[$upper getInst] findITerm A]] eq "NULL" || [$upper_input getNet] eq "NULL" } {
        break
      }
      set above [$upper_input getNet]
      lappend chain $above
    }

    # Each net up to the first that brings them early, alone or behind a buffer
    set name clkbuf_port_${port_align_moved}
    set best [list $either $feed "" $before]
    foreach net $chain {
      set early 0
      foreach size [concat {{}} $port_align_sizes] {
        if { $net eq $feed && $size eq "" } {
          set trial $before
        } else {
          port_align_connect $input $net $size $name
          lassign [port_align_spread $clock_name $leaf_pins $port_align_mean] trial trial_either
          if { $trial_either < [lindex $best 0] } {
            set best [list $trial_either $net $size $trial]
          }
        }
        if { $size eq "" } {
          if { [dict get $trial slow] + [dict get $trial fast] > 0.0 } {
            break
          }
          set early 1
        }
      }
      # Nets further up come earlier still
      if { $early } {
        break
      }
    }
    lassign $best - net size worst
    port_align_connect $input $net $size $name
    if { $net eq $feed && $size eq "" } {
      set action kept
    } else {
      set action "on [$net getName]"
      if { $size ne "" } {
        append action " behind $name ($size)"
      }
      incr port_align_moved
    }
    utl::info FLW 189 [format "Port alignment: %s, %d port registers of %s at %+.1f%% (SS) and %+.1f%% (FF) of the period from the mean, now %+.1f%% and %+.1f%%: driver %s %s." \
      $leaf [llength $leaf_pins] $clock_name [dict get $before slow] [dict get $before fast] \
      [dict get $worst slow] [dict get $worst fast] [[$driver getInst] getName] $action]
  }
  set after [port_align_means $clock_name $align_corners]
  utl::info FLW 191 [format "Port alignment: mean clock arrival of %s %.1f ps (SS) and %.1f ps (FF) before, %.1f and %.1f ps after." \
    $clock_name [dict get $port_align_mean slow] [dict get $port_align_mean fast] [dict get $after slow] [dict get $after fast]]
}
utl::info FLW 190 "Port alignment: $port_align_moved leaf nets driven again."

source $::env(TOP_LIMITS_TCL)
source $::env(FLOW_LIB)/clock.tcl
