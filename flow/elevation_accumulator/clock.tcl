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

source $::env(TOP_LIMITS_TCL)
source $::env(FLOW_LIB)/clock.tcl
