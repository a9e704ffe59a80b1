source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/macros.tcl

set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL_WIDTH)
lassign $::env(TOP_NOTCH) notch_x notch_y
set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]

set tiles [macros_of grid_tile]
set front_end [lindex [macros_of front_end] 0]
set snapshot [lindex [macros_of fakeram7_256x32] 0]
lassign [macro_size [lindex $tiles 0]] tile_width tile_height
lassign [macro_size $front_end] front_width front_height
lassign [macro_size $snapshot] snapshot_width snapshot_height

# LONG LEG
# Tiles 0 to 2 stand side by side above the south strip, one channel apart,
# with their pins on the north edge toward the spine.
set tile_y [expr {$margin + $::env(TOP_STRIP_HEIGHT)}]
foreach tile [lrange $tiles 0 2] index {0 1 2} {
  place_macro_at $tile [expr {$margin + $index * ($tile_width + $channel)}] $tile_y R0
}

# SHORT LEG
# Above the spine the front end sits by the disparity pins on the west edge,
# a column of rows (FRONT_END_WEST_GAP) away, and tile 3 is mirrored (MX) at
# the tip so that its pins face the spine too.
set short_y [expr {$tile_y + $tile_height + $::env(SPINE_WIDTH)}]
set front_x [expr {$margin + $::env(FRONT_END_WEST_GAP)}]
place_macro_at $front_end $front_x $short_y R0
place_macro_at [lindex $tiles 3] [expr {$notch_x - $margin - $tile_width}] $short_y MX

# HUB
# The snapshot stands at the hub's north end, its pins (west in R0) toward
# the readout. On the spine it closed M2 to M4 at the corner where every wire
# from the hub turns east, the worst congestion of the top's global route.
set hub_left [expr {$front_x + $front_width}]
set hub_right [expr {$notch_x - $margin - $tile_width}]
set snapshot_x [expr {($hub_left + $hub_right) / 2}]
set row_height 0.27
set snapshot_y [expr {$margin + $row_height * floor(($height - 2 * $margin - $::env(MACRO_ROWS_HALO_Y) - $snapshot_height) / $row_height)}]
place_macro_at $snapshot $snapshot_x $snapshot_y R0

# SCAN FLOPS
swap_scan_flops

# SOUTH STRIP
# The profile stream keeps its registers next to its pins on the south edge,
# and reaches the hub over the tiles on M7. The AHB-Lite registers stay free:
# they hold the configuration, which fans out over the whole die, and held to
# the strip they took 1,700 repeaters into the channel between tiles 0 and 1,
# where the global route overflowed (run top-f).
set block [ord::get_db_block]
set strip [odb::dbRegion_create $block south_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
  [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]] [ord::microns_to_dbu $tile_y]
foreach inst [$block getInsts] {
  if { [regexp {^u_profile_stream\.} [$inst getName]] } {
    $strip addInst $inst
  }
}

# Gates between the strip's input pins and its registers join the strip: those
# that a pin reaches through such gates and whose every load is in the strip
# or a profile output. Left free, the decode of prof_tready sat in the
# spine, and the pin's net ran 146 um up to it and back down to the 64 output
# registers that it enables (-69 ps at the clock step).
proc strip_pin { bterm } {
  return [string match prof_* [$bterm getName]]
}
proc loads_in_strip { inst strip } {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    foreach load [$net getITerms] {
      if { $load ne $iterm && [$load isInputSignal] } {
        if { [[$load getInst] getRegion] ne $strip } {
          return 0
        }
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { ![strip_pin $bterm] } {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# gates that feed only the strip, from the registers backwards
set feeders {}
set added 1
while { $added > 0 } {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst getRegion] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential] } {
      continue
    }
    if { [loads_in_strip $inst $strip] } {
      $strip addInst $inst
      dict set feeders [$inst getName] $inst
      incr added
    }
  }
}

# of those, the ones that a strip pin reaches
set reached {}
set front {}
foreach bterm [$block getBTerms] {
  if { [strip_pin $bterm] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" } {
    lappend front [$bterm getNet]
  }
}
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { [$iterm isInputSignal] && [dict exists $feeders $name] && ![dict exists $reached $name] } {
        dict set reached $name 1
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set front $next
}
dict for {name inst} $feeders {
  if { ![dict exists $reached $name] } {
    $strip removeInst $inst
  }
}
utl::info FLW 31 "South strip: [dict size $reached] gates between its pins and registers joined it."
