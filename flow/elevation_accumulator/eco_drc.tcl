# ROUTER MARKERS LEFT AFTER THE ECO
# Run top-k's ECO ended its detailed route with one M2 short between two nets
# at tile 3's south-west corner, unchanged over its last passes. This stage
# takes the ECO's routed database, routes again the nets of every marker that
# the ECO's router left (5_route_drc_eco.rpt) and the nets with a pin within
# WINDOW um of one, with new guides, and writes the database back. It changes
# no cell.
set window 3.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Markers: their nets and boxes (marker_text, since route_open.tcl sets text)
set report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if { ![file exists $report] } {
  utl::error FLW 80 "$report is missing."
}
set file [open $report]
set marker_text [read $file]
close $file
set targets {}
set boxes {}
foreach {all srcs} [regexp -all -inline {srcs:([^\n]*)} $marker_text] {
  foreach name [regexp -all -inline {net:(\S+)} $srcs] {
    if { ![string match net:* $name] } {
      set name [string map {\\ {}} $name]
      if { $name ni {VDD VSS} } {
        dict set targets $name 1
      }
    }
  }
}
foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker_text] {
  lappend boxes [list [expr {$x1 - $window}] [expr {$y1 - $window}] [expr {$x2 + $window}] [expr {$y2 + $window}]]
}
utl::info FLW 81 "[llength $boxes] markers left by the ECO's router, [dict size $targets] nets named in them."
if { [llength $boxes] == 0 } {
  write_db $::env(ECO_OUTPUT)
  return
}

# Nets with a pin near a marker, except those that reach a partition's pin,
# whose guides must enter the partition (see the blockages below).
proc on_partition { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && ![[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && ![on_partition $net] } {
          dict set targets [$net getName] 1
        }
      }
    }
  }
}

# New guides: the partitions open to the global router as in its own stage,
# and each target net's driver taken off and put back, so that the
# incremental route takes it up again.
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl

# Run top-l's ECO left five M6 shorts 0.3 to 1.5 um inside the west edge of
# tile 3 and the east edge of tile 0, on three top nets that reach no
# partition pin (the scan enable tree, two slew repair nets), and this stage
# kept them through 32 passes: the partitions' obstructions, as blockages of
# the top, leave the global router capacity in the gcells that they only
# partly cover, so the new guides still ran along the partitions' edges.
# For the incremental global route the partitions' whole boxes are blocked on
# M1 to M6 (M7 stays open above them); route_close.tcl removes these
# blockages with the others before the detailed route.
# A marker net that reaches a partition's pin needs a guide into it, and then
# the boxes stay open.
set tech [ord::get_db_tech]
set reaching {}
foreach name [dict keys $targets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [on_partition $net] } {
    lappend reaching $name
  }
}
if { [llength $reaching] > 0 } {
  utl::warn FLW 84 "Marker nets reach partition pins ($reaching): the partitions' boxes stay open."
}
set closed_partitions {}
if { [llength $reaching] == 0 } {
  set closed_partitions [$block getInsts]
}
foreach inst $closed_partitions {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni {grid_tile_open front_end_open} } {
    continue
  }
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend ::partition_blockages [odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
global_route -start_incremental -allow_congestion
set count 0
foreach name [dict keys $targets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 82 "Marker net $name is not in the database."
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    $driver disconnect
    $driver connect $net
  }
  incr count
}
utl::info FLW 83 "$count nets to route again: [lsort [dict keys $targets]]"
global_route -end_incremental -allow_congestion
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_close.tcl

# The detailed router still took the same M6 shapes inside the partitions'
# edges with the guides of the boxed global route (32 passes, five shorts):
# the guides' gcells straddle the edges. A marker inside a partition gets a
# blockage of the top on its layer, over the part of the partition within
# 2 um of it, for the detailed route only.
set ::marker_blockages {}
foreach {all x1 y1 x2 y2 layer_name} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker_text] {
  set layer [$tech findLayer $layer_name]
  set cx [ord::microns_to_dbu [expr {($x1 + $x2) / 2.0}]]
  set cy [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $cx <= [$box xMin] || $cx >= [$box xMax] || $cy <= [$box yMin] || $cy >= [$box yMax] } {
      continue
    }
    set bx1 [expr {max([$box xMin], [ord::microns_to_dbu [expr {$x1 - 2.0}]])}]
    set by1 [expr {max([$box yMin], [ord::microns_to_dbu [expr {$y1 - 2.0}]])}]
    set bx2 [expr {min([$box xMax], [ord::microns_to_dbu [expr {$x2 + 2.0}]])}]
    set by2 [expr {min([$box yMax], [ord::microns_to_dbu [expr {$y2 + 2.0}]])}]
    lappend ::marker_blockages [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
    utl::info FLW 85 [format "Marker at (%.3f, %.3f) on %s inside %s: blocked from (%.3f, %.3f) to (%.3f, %.3f)." \
      [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $layer_name [$inst getName] \
      [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1] [ord::dbu_to_microns $bx2] [ord::dbu_to_microns $by2]]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_drc.rpt -droute_end_iter 32 -verbose 1
foreach blockage $::marker_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
