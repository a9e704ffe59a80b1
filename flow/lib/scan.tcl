# Scan flops are swapped in by odb and stitched by location, because the DFT
# module's scan_replace crashes on this kit.

# Scan twin of a kit flop (SDFH for DFFHQN, SDFL for DFFLQN), or "" for none
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return "NULL"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Every flop becomes its scan twin with SE on scan_en. SI stays open until the
# chains are stitched after global placement.
proc swap_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  if { $scan_enable == "NULL" } {
    utl::error FLW 1 "No scan_en port to drive the scan enables."
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set twin [scan_twin [$master getName]]
    if { $twin == "" } {
      if { ![is_scan_flop $inst] } {
        lappend kept "[$inst getName] ([$master getName])"
      }
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$iterm isSpecial] } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach { pin net } $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  utl::info FLW 2 "Swapped $swapped flops for scan flops."
  if { [llength $kept] > 0 } {
    utl::error FLW 3 "Flops without a scan twin: [join $kept {, }]"
  }

  # Constraints on the old flops' pins (case analysis on bist_en) went with
  # them, so the constraints are read again.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

# STITCH
# Data of a port as seen inside the block, past a port buffer if there is one.
proc scan_input_net { block name } {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that should take the chain's last QN: a port buffer's input, or the port.
proc scan_output_sink { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return $bterm
}

# A chain port is free when nothing inside the block uses scan_in and only a
# tie cell drives scan_out. Ports wired to hardened partitions are taken.
proc free_chain { block index } {
  set in_net [scan_input_net $block "scan_in\[$index\]"]
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  set sink [scan_output_sink $block "scan_out\[$index\]"]
  set out_net [$sink getNet]
  if { $out_net != "NULL" } {
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        return 0
      }
    }
  }
  return 1
}

proc attach_to_net { pin net } {
  set block [ord::get_db_block]
  set old [$pin getNet]
  if { $old != "NULL" } {
    $pin disconnect
    set sinks 0
    set ties {}
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } {
        incr sinks
      } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      }
    }
    if { $sinks == 0 && [llength [$old getBTerms]] == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $pin connect $net
}

proc flop_qn_net { block flop } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc clock_net_name { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

# Position of a flop as {along the edge, away from the edge}
proc edge_position { inst edge } {
  lassign [$inst getLocation] x y
  switch $edge {
    north { return [list $x [expr {-$y}]] }
    south { return [list $x $y] }
    east { return [list $y [expr {-$x}]] }
    west { return [list $y $x] }
  }
}

# Chains start and end at the block edge that will hold the scan pins, which are
# placed after stitching. The flops of one clock are cut into strips across that
# edge, of equal count, and each strip becomes one chain that runs away from the
# edge on one half and back on the other. No chain ends on a synchronizer's
# first stage.
proc stitch_scan_chains { edge max_length report } {
  set block [ord::get_db_block]

  set chains {}
  set index 0
  while { [$block findBTerm "scan_in\[$index\]"] != "NULL" } {
    if { [free_chain $block $index] } {
      lappend chains $index
    }
    incr index
  }

  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] } {
      dict lappend domains [clock_net_name $inst] $inst
    }
  }

  # chains for each clock, in proportion to its flops
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  set shares [dict create]
  set given 0
  dict for {clock flops} $domains {
    set count [llength $flops]
    set share [expr {max(int(ceil(double($count) / $max_length)), \
                         int(round(double($count) * [llength $chains] / $total)))}]
    dict set shares $clock $share
    incr given $share
  }
  while { $given > [llength $chains] } {
    set widest ""
    dict for {clock share} $shares {
      set count [llength [dict get $domains $clock]]
      if { $share > 1 && ($count + $max_length - 1) / $max_length < $share &&
           ($widest == "" || $share > [dict get $shares $widest]) } {
        set widest $clock
      }
    }
    if { $widest == "" } {
      utl::error FLW 4 "$total scan flops need more than [llength $chains] chains of $max_length."
    }
    dict incr shares $widest -1
    incr given -1
  }

  set out [open $report w]
  set next 0
  dict for {clock flops} $domains {
    set share [dict get $shares $clock]
    set placed {}
    foreach flop $flops {
      lappend placed [list $flop {*}[edge_position $flop $edge]]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {double([llength $placed]) / $share}]
    for { set strip 0 } { $strip < $share } { incr strip } {
      set first [expr {int(round($strip * $size))}]
      set last [expr {int(round(($strip + 1) * $size)) - 1}]
      set members [lrange $placed $first $last]
      set half [expr {[llength $members] / 2}]
      set out_leg [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set back_leg [lsort -integer -decreasing -index 2 [lrange $members $half end]]
      set members [lmap entry [concat $out_leg $back_leg] {lindex $entry 0}]
      set last [llength $members]
      while { $last > 0 && [string match *stage1* [[lindex $members [expr {$last - 1}]] getName]] } {
        incr last -1
      }
      if { $last > 0 && $last < [llength $members] } {
        set tail [lindex $members [expr {$last - 1}]]
        set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
      }

      set chain [lindex $chains $next]
      incr next
      set net [scan_input_net $block "scan_in\[$chain\]"]
      foreach flop $members {
        attach_to_net [$flop findITerm SI] $net
        set net [flop_qn_net $block $flop]
      }
      attach_to_net [scan_output_sink $block "scan_out\[$chain\]"] $net
      puts $out "chain $chain clock $clock length [llength $members]"
      foreach flop $members {
        puts $out "  [$flop getName]"
      }
      utl::info FLW 5 "Chain $chain on $clock from the $edge edge: [llength $members] flops."
    }
  }
  close $out
}
