# LAYER ADJUSTMENT
# The top's own cells use M2 and M3 for pin access. Above them the spine and
# the channels carry long wires only, and east-west wiring has no other path
# than the spine's M2, M4 and M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.1

# PARTITIONS WITHOUT OBSTRUCTIONS
# The global router takes a block whose obstructions end on M6 as closing M7
# too, so M7 over the partitions had no capacity and every wire from the
# south strip to the spine overflowed (run top-d: M7 resources 387,000 with
# the partitions' views, 1,625,000 with their obstructions as blockages of
# the top). For global routing only, the partitions take masters without
# obstructions, whose obstructions become blockages of the top.
# route_close.tcl swaps the views back before the database is written.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::open_partitions {}
set ::partition_blockages {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set name [file rootname [file tail $lef]]
  if { $name ni {grid_tile front_end} } {
    continue
  }
  set master [[ord::get_db] findMaster $name]

  set file [open $lef]
  set text [read $file]
  close $file
  regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
  regsub -all "(MACRO|END|FOREIGN) $name\\y" $text "\\1 ${name}_open" text
  set open_lef $::env(RESULTS_DIR)/${name}_open.lef
  set file [open $open_lef w]
  puts -nonewline $file $text
  close $file
  # A routed database keeps the open master from its global route, so the
  # ECO stage finds it there.
  if { [[ord::get_db] findMaster ${name}_open] eq "NULL" } {
    read_lef $open_lef
  }
  set open_master [[ord::get_db] findMaster ${name}_open]

  # The timer follows a master swap, so the open master takes a copy of each
  # corner's view under its own name.
  foreach corner $::env(CORNERS) {
    set libraries $::env([string toupper $corner]_LIB_FILES)
    set view [lsearch -inline -glob $libraries */${name}_*.lib]
    if { $view eq "" } {
      utl::error FLW 66 "No $corner view of $name."
    }
    set file [open $view]
    set text [read $file]
    close $file
    regsub {library \([^)]*\)} $text "library (${name}_open_$corner)" text
    regsub "cell \\(\"?${name}\"?\\)" $text "cell (${name}_open)" text
    set open_view $::env(RESULTS_DIR)/${name}_open_$corner.lib
    set file [open $open_view w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $open_view
  }
  if { [llength [$open_master getObstructions]] != 0 } {
    utl::error FLW 61 "$open_lef still has obstructions."
  }

  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master } {
      continue
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if { $orient ni {R0 MX MY R180} } {
      utl::error FLW 65 "[$inst getName] is placed $orient."
    }
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      if { $flip_x } {
        set x1 [expr {[$bbox xMin] + [$master getWidth] - [$box xMax]}]
        set x2 [expr {[$bbox xMin] + [$master getWidth] - [$box xMin]}]
      } else {
        set x1 [expr {[$bbox xMin] + [$box xMin]}]
        set x2 [expr {[$bbox xMin] + [$box xMax]}]
      }
      if { $flip_y } {
        set y1 [expr {[$bbox yMin] + [$master getHeight] - [$box yMax]}]
        set y2 [expr {[$bbox yMin] + [$master getHeight] - [$box yMin]}]
      } else {
        set y1 [expr {[$bbox yMin] + [$box yMin]}]
        set y2 [expr {[$bbox yMin] + [$box yMax]}]
      }
      lappend ::partition_blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    if { ![$inst swapMaster $open_master] } {
      utl::error FLW 62 "[$inst getName] does not take ${name}_open."
    }
    lappend ::open_partitions $inst $master
  }
}
utl::info FLW 60 "Global routing with [expr {[llength $::open_partitions] / 2}] open partitions and [llength $::partition_blockages] blockages."

# LEGALIZER REACH
# The stage's repair_design buffers long wires at their Steiner points, which
# can lie over the middle of a tile, 60 um from the nearest row (run top-o:
# wire6098, DPL-0036), beyond the legalizer's default reach. Its
# legalizations take the reach of the flow's own (DETAIL_PLACEMENT_ARGS).
if { [info commands ::detailed_placement_stock] eq "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    ::detailed_placement_stock -max_displacement {100 100} {*}$args
  }
}
