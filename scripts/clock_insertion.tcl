# SETTINGS
set scope $::env(CLOCK_SCOPE)
set rows_file $::env(CLOCK_ROWS)
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL $reason"
}

proc stop_on_failure {} {
  if {[llength $::failures]} {
    puts "clock insertion, $::scope: [llength $::failures] failure(s)"
    exit 1
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} { fail "missing input $file" }
  }
}

# Late arrival of the rising edge at a pin, in ps
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

proc statistics {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# The macro libraries' cells, to count the SRAM clock pins among the sinks
proc read_libraries {cell_libraries macro_libraries} {
  suppress_msg 1212
  foreach file $cell_libraries { read_liberty $file }
  set cells {}
  foreach file $macro_libraries {
    set before [get_libs *]
    read_liberty $file
    foreach library [get_libs *] {
      if {$library ni $before} {
        foreach cell [get_lib_cells [get_name $library]/*] { lappend cells [get_name $cell] }
      }
    }
  }
  return $cells
}

proc read_constraints {file} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set status [catch { read_sdc $file } message]
  set output [sta::redirect_string_end]
  if {$status} { fail "constraints $file: $message" }
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $output] { fail "constraints: $line" }
  set_propagated_clock [all_clocks]
}

# Registers and SRAMs on the rising edge of each clock, {clock {pin arrival}}
proc clock_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      dict set ::pin_object [get_full_name $pin] $pin
      dict set sinks $name [get_full_name $pin] [late_arrival $pin]
    }
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
      fail "$name has falling-edge registers, which this measurement leaves out"
    }
  }
  return $sinks
}

proc sink_row {rows level clock pins} {
  upvar $rows out
  if {![dict size $pins]} {
    fail "$level has no register on $clock"
    return
  }
  set srams 0
  foreach pin [dict keys $pins] {
    if {[get_property [get_cells -of_objects [dict get $::pin_object $pin]] ref_name] in $::macro_cells} { incr srams }
  }
  lappend out [list sinks $level $clock [dict size $pins] $srams {*}[statistics [dict values $pins]]]
}

set rows {}
set pin_object {}

if {$scope eq "flat"} {

  # FLAT INPUTS
  set design $::env(CLOCK_DESIGN)
  set corner $::env(CLOCK_CORNER)
  set top_netlist $::env(CLOCK_TOP_NETLIST)
  set partition_netlists $::env(CLOCK_PARTITION_NETLISTS)
  set sdc_file $::env(CLOCK_SDC)
  set spef_files [dict create "" $::env(CLOCK_TOP_SPEF)]
  foreach entry $::env(CLOCK_INSTANCE_SPEFS) {
    lassign [split $entry =] instance file
    dict set spef_files $instance $file
  }
  if {![llength $::env(CLOCK_CELL_LIBERTY)] || ![llength $::env(CLOCK_MACRO_LIBERTY)]} { fail "no cell or macro Liberty given" }
  require_files [list $top_netlist {*}$partition_netlists $sdc_file {*}[dict values $spef_files] \
    {*}$::env(CLOCK_CELL_LIBERTY) {*}$::env(CLOCK_MACRO_LIBERTY)]
  stop_on_failure
  puts "clock insertion of $design, flat, corner $corner"

  set macro_cells [read_libraries $::env(CLOCK_CELL_LIBERTY) $::env(CLOCK_MACRO_LIBERTY)]

  # The partitions' netlists go after the top's, whose black-box stubs they replace.
  read_verilog $top_netlist
  foreach file $partition_netlists { read_verilog $file }
  sta::redirect_string_begin
  set status [catch { link_design -no_black_boxes $design } message]
  set output [sta::redirect_string_end]
  if {$status || ![sta::network_is_linked]} { fail "link: $message" }
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $output] { fail "link: $line" }
  stop_on_failure

  set partitions [lmap instance [get_cells -filter "is_hierarchical == 1" *] { get_full_name $instance }]
  if {![llength $partitions]} { fail "$design holds no partition instance" }
  dict for {instance file} $spef_files {
    if {$instance ne "" && $instance ni $partitions} { fail "SPEF given for $instance, which is no partition instance" }
  }
  foreach instance $partitions {
    if {![dict exists $spef_files $instance]} { fail "$instance has no SPEF" }
  }
  stop_on_failure

  dict for {instance file} $spef_files {
    sta::redirect_string_begin
    if {$instance eq ""} {
      set status [catch { read_spef $file } message]
    } else {
      set status [catch { read_spef -path $instance $file } message]
    }
    set output [sta::redirect_string_end]
    if {$status} { fail "SPEF $file: $message" }
    foreach line [regexp -all -inline -line {^Error.*$} $output] { fail "SPEF $file: $line" }
  }
  read_constraints $sdc_file
  stop_on_failure

  proc region_of {pin_name} {
    set head [lindex [split $pin_name /] 0]
    return [expr {$head in $::partitions ? $head : ""}]
  }

  # SINKS PER LEVEL
  set sinks [clock_sinks]
  set by_region {}
  dict for {clock pins} $sinks {
    dict for {pin arrival} $pins { dict set by_region [region_of $pin] $clock $pin $arrival }
  }
  foreach region [list "" {*}$partitions] {
    set label [expr {$region eq "" ? "top" : $region}]
    if {![dict exists $by_region $region core_clk]} {
      fail "$label has no register on core_clk"
      continue
    }
    dict for {clock pins} [dict get $by_region $region] { sink_row rows $label $clock $pins }
  }

  # PARTITION CLOCK PINS
  # A hierarchical pin has no timing vertex, so the pin is timed at its only
  # load inside the partition, the root buffer of the partition's tree.
  proc pin_rows {variant} {
    set found {}
    foreach instance $::partitions {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
      if {[llength $loads] != 1} {
        fail "$instance/clk has [llength $loads] loads inside the partition, one expected"
        continue
      }
      set pin_arrival [late_arrival $loads]
      set insertion {}
      foreach pin [dict keys [dict get $::by_region $instance core_clk]] {
        lappend insertion [expr {[late_arrival [dict get $::pin_object $pin]] - $pin_arrival}]
      }
      lappend found [list pin $variant $instance [get_property [get_cells $instance] ref_name] [get_full_name $loads] \
        $pin_arrival [get_property $loads slew_max_rise] {*}[statistics $insertion]]
    }
    return $found
  }
  lappend rows {*}[pin_rows derated]

  # PORT REGISTERS
  # Every register that reaches a partition port is paired with every register
  # that the port reaches on the other side. The extremes of a port are enough
  # for the widest pair, so pairs are never listed one by one.
  set core_sinks [dict get $sinks core_clk]
  set clock_pin_of {}
  foreach clock [dict keys $sinks] {
    foreach pin [dict keys [dict get $sinks $clock]] {
      dict set clock_pin_of [get_full_name [get_cells -of_objects [dict get $pin_object $pin]]] $pin
    }
  }
  proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
      set instance [get_cells -quiet -of_objects $pin]
      if {![llength $instance]} continue
      set name [get_full_name $instance]
      if {[dict exists $::clock_pin_of $name]} { dict set found [dict get $::clock_pin_of $name] 1 }
    }
    return [dict keys $found]
  }

  proc extreme {pins side} {
    set best ""
    foreach pin $pins {
      set arrival [dict get $::core_sinks $pin]
      if {$best eq "" || ($side eq "max" ? $arrival > [lindex $best 1] : $arrival < [lindex $best 1])} {
        set best [list $pin $arrival]
      }
    }
    return $best
  }

  foreach instance $partitions {
    foreach direction {out in} {
      dict set worst $instance $direction {}
      dict set count $instance $direction [dict create ports 0 partition {} top {} other {}]
    }
    foreach port [get_pins $instance/*] {
      if {[get_name $port] eq "clk"} continue
      set direction [expr {[get_property $port direction] eq "output" ? "out" : "in"}]
      set launch [register_clock_pins [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]]
      set capture [register_clock_pins [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]]
      set launch_region [expr {$direction eq "out" ? $instance : ""}]
      set capture_region [expr {$direction eq "out" ? "" : $instance}]
      set launch_core {}
      set capture_core {}
      set others {}
      foreach pin $launch {
        if {[region_of $pin] eq $launch_region && [dict exists $core_sinks $pin]} { lappend launch_core $pin } else { lappend others $pin }
      }
      foreach pin $capture {
        if {[region_of $pin] eq $capture_region && [dict exists $core_sinks $pin]} { lappend capture_core $pin } else { lappend others $pin }
      }
      dict with count $instance $direction { lappend other {*}$others }
      if {![llength $launch_core] || ![llength $capture_core]} continue

      dict with count $instance $direction {
        incr ports
        lappend partition {*}[expr {$direction eq "out" ? $launch_core : $capture_core}]
        lappend top {*}[expr {$direction eq "out" ? $capture_core : $launch_core}]
      }
      # launch minus capture, widest each way
      set last_launch [extreme $launch_core max]
      set first_capture [extreme $capture_core min]
      set first_launch [extreme $launch_core min]
      set last_capture [extreme $capture_core max]
      set setup_pair [list [expr {[lindex $last_launch 1] - [lindex $first_capture 1]}] $last_launch $first_capture [get_name $port]]
      set hold_pair [list [expr {[lindex $first_launch 1] - [lindex $last_capture 1]}] $first_launch $last_capture [get_name $port]]
      set current [dict get $worst $instance $direction]
      if {![llength $current]} {
        set current [list $setup_pair $hold_pair]
      } else {
        if {[lindex $setup_pair 0] > [lindex $current 0 0]} { lset current 0 $setup_pair }
        if {[lindex $hold_pair 0] < [lindex $current 1 0]} { lset current 1 $hold_pair }
      }
      dict set worst $instance $direction $current
    }
  }

  # Slack of the worst path between the named pair, setup at SS and hold at FF
  proc pair_slack {launch capture delay} {
    set capture_cell [get_cells -of_objects [dict get $::pin_object $capture]]
    set ends [find_timing_paths -from [dict get $::pin_object $launch] -to $capture_cell -path_delay $delay -group_path_count 1]
    if {![llength $ends]} { return "-" }
    return [format %.1f [get_property [lindex $ends 0] slack]]
  }

  set named [expr {$corner eq "slow" ? 0 : 1}]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  foreach instance $partitions {
    foreach direction {out in} {
      set figures [dict get $count $instance $direction]
      set pair [dict get $worst $instance $direction]
      if {![llength $pair]} {
        fail "$instance, direction $direction: no port register pair on core_clk"
        continue
      }
      set partition_registers [llength [lsort -unique [dict get $figures partition]]]
      set top_registers [llength [lsort -unique [dict get $figures top]]]
      lassign [lindex $pair $named] difference launch capture port
      lappend rows [list pairs $instance $direction [dict get $figures ports] $partition_registers $top_registers \
        [llength [lsort -unique [dict get $figures other]]] [lindex $pair 1 0] [lindex $pair 0 0] $port {*}$launch {*}$capture $difference \
        [pair_slack [lindex $launch 0] [lindex $capture 0] $delay]]
    }
  }

  # The views' max_clock_tree_path carries no derate, so the pins are timed
  # once more without derates for the comparison with the views.
  unset_timing_derate
  lappend rows {*}[pin_rows nominal]

} elseif {$scope eq "partition"} {

  # PARTITION INPUTS
  # The partition's own final database, with its own constraints or with an
  # ideal clock input as its Liberty views were written.
  set level $::env(CLOCK_LEVEL)
  set odb_file $::env(CLOCK_ODB)
  set spef_file $::env(CLOCK_SPEF)
  set sdc_file $::env(CLOCK_SDC)
  set clock_input $::env(CLOCK_INPUT)
  if {![llength $::env(CLOCK_CELL_LIBERTY)] || ![llength $::env(CLOCK_MACRO_LIBERTY)]} { fail "no cell or macro Liberty given" }
  require_files [list $odb_file $spef_file $sdc_file {*}$::env(CLOCK_CELL_LIBERTY) {*}$::env(CLOCK_MACRO_LIBERTY)]
  if {$clock_input ni {driven ideal}} { fail "clock input $clock_input, driven or ideal expected" }
  stop_on_failure
  puts "clock insertion of $level, own database, constraints $sdc_file, $clock_input clock input"

  # The ideal input drops every set_driving_cell, as the views do.
  if {$clock_input eq "ideal"} {
    set channel [open $sdc_file]
    set lines [split [read $channel] \n]
    close $channel
    set sdc_file [file rootname $rows_file].sdc
    set channel [open $sdc_file w]
    foreach line $lines {
      if {![string match "set_driving_cell *" [string trim $line]]} { puts $channel $line }
    }
    close $channel
  }

  set macro_cells [read_libraries $::env(CLOCK_CELL_LIBERTY) $::env(CLOCK_MACRO_LIBERTY)]
  read_db $odb_file
  read_constraints $sdc_file
  sta::redirect_string_begin
  set status [catch { read_spef $spef_file } message]
  set output [sta::redirect_string_end]
  if {$status} { fail "SPEF $spef_file: $message" }
  foreach line [regexp -all -inline -line {^Error.*$} $output] { fail "SPEF $spef_file: $line" }
  stop_on_failure

  set sinks [clock_sinks]
  if {![dict exists $sinks core_clk]} { fail "$level has no register on core_clk" }
  stop_on_failure
  sink_row rows $level core_clk [dict get $sinks core_clk]

  # the port's own pin, which carries its timing
  set port [sta::find_pin clk]
  set loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
  if {$port eq "NULL" || [llength $loads] != 1} {
    fail "$level: clk port with one load expected, found [llength $loads] load(s)"
    stop_on_failure
  }
  proc port_row {variant} {
    set port_arrival [late_arrival $::port]
    set load_arrival [late_arrival $::loads]
    set from_port {}
    set from_load {}
    foreach pin [dict keys [dict get $::sinks core_clk]] {
      set arrival [late_arrival [dict get $::pin_object $pin]]
      lappend from_port [expr {$arrival - $port_arrival}]
      lappend from_load [expr {$arrival - $load_arrival}]
    }
    return [list port $variant $::level [get_full_name $::loads] $port_arrival [get_property $::port slew_max_rise] \
      $load_arrival [get_property $::loads slew_max_rise] {*}[statistics $from_port] {*}[statistics $from_load]]
  }
  lappend rows [port_row derated]
  unset_timing_derate
  lappend rows [port_row nominal]

} elseif {$scope eq "record"} {

  # RECORD
  # Reads the rows of every run and the views' max_clock_tree_path, and writes
  # the record only when all of them are there.
  set work $::env(CLOCK_WORK)
  set record_file $::env(CLOCK_RECORD)
  set runs {flat_slow flat_fast front_end_driven front_end_ideal grid_tile_driven grid_tile_ideal}
  set data {}
  foreach run $runs {
    set file $work/$run.rows
    if {![file readable $file] || [file size $file] == 0} {
      fail "no result from run $run ($file)"
      continue
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] { dict lappend data $run $line }
    close $channel
  }
  stop_on_failure

  # clk's max_clock_tree_path (rise) in the view
  proc view_insertion {file} {
    if {![file readable $file]} {
      fail "missing view $file"
      return 0.0
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $text -> block]
        || ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $block -> value]} {
      fail "no max_clock_tree_path on clk in $file"
      return 0.0
    }
    return $value
  }
  set view_files [dict create front_end $::env(CLOCK_FRONT_END_VIEW) grid_tile $::env(CLOCK_GRID_TILE_VIEW)]
  set views {}
  dict for {level file} $view_files { dict set views $level [view_insertion $file] }
  stop_on_failure

  proc rows_of {run kind {variant ""}} {
    set found [lsearch -all -inline -index 0 [dict get $::data $run] $kind]
    if {$variant ne ""} { set found [lsearch -all -inline -index 1 $found $variant] }
    return $found
  }
  foreach run {flat_slow flat_fast} {
    foreach kind {sinks pin pairs} {
      if {![llength [rows_of $run $kind]]} { fail "run $run gave no $kind figures" }
    }
  }
  foreach run {front_end_driven front_end_ideal grid_tile_driven grid_tile_ideal} {
    foreach variant {derated nominal} {
      if {![llength [rows_of $run port $variant]]} { fail "run $run gave no $variant clock port figures" }
    }
  }
  stop_on_failure

  set corners {flat_slow SS flat_fast FF}
  set out [open $record_file.new w]
  set date [clock format [clock seconds] -format %Y-%m-%d]
  puts $out "Clock insertion and skew on run $::env(TOP_RUN)'s final databases (top; front end $::env(FRONT_END_RUN), tile $::env(TILE_RUN)), make clock-insertion, $date"
  puts $out "Generated by scripts/clock_insertion.tcl from the runs' final databases, not edited by hand."
  puts $out ""
  puts $out "Flat design: [regsub -all {\s+} [string trim $::env(CLOCK_INPUTS)] " "]"
  puts $out "Partitions: each level's final.odb and final.spef at SS with its functional constraints, once as they stand (driven clk) and once without set_driving_cell (ideal clk), as its views were written."
  puts $out "Figures are late arrivals of the rising clock edge in ps from the clock port, with the constraints' derates unless the table says otherwise."
  puts $out "Sinks are the registers and SRAM clock pins of the clock. Skew is the latest sink less the earliest."

  puts $out "\nCLOCK ARRIVAL AT THE SINKS, FLAT"
  puts $out [format "%-7s %-12s %-11s %6s %5s %8s %8s %8s %8s" corner level clock sinks SRAM min max mean skew]
  foreach run {flat_slow flat_fast} {
    foreach row [rows_of $run sinks] {
      lassign $row - level clock count srams low high mean
      puts $out [format "%-7s %-12s %-11s %6d %5d %8.1f %8.1f %8.1f %8.1f" [dict get $corners $run] \
        $level $clock $count $srams $low $high $mean [expr {$high - $low}]]
    }
  }

  puts $out "\nPARTITION CLOCK PINS, FLAT"
  puts $out "Each pin is timed at its only load, the partition's root clock buffer (clkbuf_0_clk/A). Insertion runs from there to the partition's sinks on core_clk."
  puts $out [format "%-7s %-12s %12s %9s %14s %14s %15s" corner instance "pin arrival" "pin slew" "insertion min" "insertion max" "insertion mean"]
  foreach run {flat_slow flat_fast} {
    foreach row [rows_of $run pin derated] {
      lassign $row - - instance - load arrival slew low high mean
      puts $out [format "%-7s %-12s %12.1f %9.1f %14.1f %14.1f %15.1f" [dict get $corners $run] $instance $arrival $slew $low $high $mean]
    }
  }

  puts $out "\nPORT REGISTERS AND THE TOP REGISTERS THEY TALK TO, FLAT"
  puts $out "Pairs are traced through each partition port in the flat netlist, on core_clk only. The difference is the launch register's arrival less the capture register's."
  puts $out "At SS the named pair is the one whose launch is latest against its capture (setup), at FF the one whose capture is latest against its launch (hold). Its slack is that of the worst path between the two registers."
  puts $out [format "%-7s %-12s %-14s %6s %10s %9s %6s %9s %9s %8s %8s %11s %8s" corner partition direction ports "port regs" \
    "top regs" other "diff min" "diff max" launch capture difference slack]
  set named {}
  foreach run {flat_slow flat_fast} {
    foreach row [rows_of $run pairs] {
      lassign $row - instance direction ports partition_registers top_registers others low high port \
        launch launch_arrival capture capture_arrival difference slack
      set label [expr {$direction eq "out" ? "partition->top" : "top->partition"}]
      puts $out [format "%-7s %-12s %-14s %6d %10d %9d %6d %9.1f %9.1f %8.1f %8.1f %11.1f %8s" [dict get $corners $run] \
        $instance $label $ports $partition_registers $top_registers $others $low $high $launch_arrival $capture_arrival $difference $slack]
      lappend named [format "%-5s %-12s %-14s %s -> %s (port %s)" [dict get $corners $run] $instance $label $launch $capture $port]
    }
  }
  puts $out "\nNamed pairs (launch clock pin -> capture clock pin):"
  foreach line $named { puts $out $line }

  puts $out "\nPARTITIONS IN THEIR OWN DATABASES, SS"
  puts $out "Root is the partition's root clock buffer input. Insertion runs from the clk port to the sinks."
  puts $out [format "%-10s %-6s %6s %9s %12s %10s %14s %14s %15s" level clk sinks "port slew" "root arrival" "root slew" \
    "insertion min" "insertion max" "insertion mean"]
  foreach level {front_end grid_tile} {
    foreach input {driven ideal} {
      set sink_count [lindex [rows_of ${level}_$input sinks] 0 3]
      lassign [lindex [rows_of ${level}_$input port derated] 0] - - - load port_arrival port_slew root_arrival root_slew low high mean
      puts $out [format "%-10s %-6s %6d %9.1f %12.1f %10.1f %14.1f %14.1f %15.1f" $level $input $sink_count $port_slew \
        [expr {$root_arrival - $port_arrival}] $root_slew $low $high $mean]
    }
  }

  puts $out "\nINSERTION IN CONTEXT AGAINST THE VIEWS, SS, WITHOUT DERATES"
  puts $out "Latest sink less the arrival at the clk port (port) or at the root clock buffer input (root), and the slew at that input."
  puts $out [format "%-12s %9s %10s %10s %11s %9s %11s %12s %9s %12s" instance "view path" "ideal port" "ideal root" "driven root" \
    "flat root" "ideal slew" "driven slew" "flat slew" "flat - ideal"]
  foreach level {front_end grid_tile} {
    set ideal [lindex [rows_of ${level}_ideal port nominal] 0]
    set driven [lindex [rows_of ${level}_driven port nominal] 0]
    set instances [lsearch -all -inline -index 3 [rows_of flat_slow pin nominal] $level]
    if {![llength $instances]} { fail "no instance of $level in the flat design" }
    foreach row $instances {
      lassign $row - - instance - load arrival slew low high mean
      puts $out [format "%-12s %9.1f %10.1f %10.1f %11.1f %9.1f %10.1f %11.1f %9.1f %12.1f" $instance [dict get $views $level] \
        [lindex $ideal 9] [lindex $ideal 12] [lindex $driven 12] $high [lindex $ideal 7] [lindex $driven 7] $slew \
        [expr {$high - [lindex $ideal 12]}]]
    }
  }
  set written [lmap file [list $::env(CLOCK_FRONT_END_VIEW) $::env(CLOCK_GRID_TILE_VIEW)] {
    format "%s of %s" [file tail $file] [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]
  }]
  puts $out "view path: max_clock_tree_path of clk in the level's slow Liberty view ([join $written {, }])."
  puts $out "ideal, driven: the level's own database as above. flat: the instance in the flat design. flat - ideal: flat root less ideal root."
  close $out
  stop_on_failure
  file rename -force $record_file.new $record_file
  puts "wrote $record_file"
  exit 0

} else {
  fail "unknown scope $scope"
}

stop_on_failure
file mkdir [file dirname $rows_file]
set channel [open $rows_file w]
foreach row $rows { puts $channel $row }
close $channel
puts "clock insertion, $scope: [llength $rows] rows in $rows_file"
