# SETTINGS
set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set rows_file $::env(BUDGET_ROWS)
set constraints_dir $::env(BUDGET_CONSTRAINTS)

file mkdir [file dirname $rows_file]
file delete -force $rows_file
set failures 0

proc fail {reason} {
  incr ::failures
  puts "FAIL $reason"
}

# PORT GROUPS
# Name, direction and port patterns of each group, per partition. tile_id is
# tied at the top and has no path.
set groups {
  grid_tile {
    {reset           in  {rst_n}}
    {update          in  {upd_valid upd_op* upd_data*}}
    {bist_control    in  {bist_en bist_valid bist_write bist_data bist_addr* bist_clear}}
    {scan_in         in  {scan_in*}}
    {update_credit   out {upd_credit}}
    {read_response   out {rsp_*}}
    {bist_fail       out {bist_fail*}}
    {scan_out        out {scan_out*}}
  }
  front_end {
    {disparity       in  {disp_tvalid disp_tdata* disp_tuser disp_tlast}}
    {disparity_ready out {disp_tready}}
    {reset           in  {rst_n}}
    {point_credit    in  {pt_credit}}
    {configuration   in  {cfg_focal_baseline* cfg_baseline* cfg_cx* cfg_cy* cfg_image_width* cfg_weight_gain* cfg_min_disparity* cfg_hold cfg_seed_fill}}
    {bist_control    in  {bist_en bist_valid bist_write bist_data bist_addr* bist_clear}}
    {scan_in         in  {scan_in*}}
    {point_word      out {pt_valid pt_data*}}
    {config_status   out {cfg_held cfg_seed_busy}}
    {bist_fail       out {bist_fail*}}
    {scan_out        out {scan_out*}}
  }
}

# BUDGETS FROM THE PARTITION SDC
# Every -max port delay of the mode's partition SDC, by port pattern, read
# from the text: {in|out pattern} -> ps.
proc sdc_budgets {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set lists [dict create]
  foreach {-> name patterns} [regexp -all -inline -line {^set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
    dict set lists $name $patterns
  }
  set budgets [dict create]
  foreach {-> kind delay target} [regexp -all -inline -line \
      {^set_(input|output)_delay \{\*\}\$core -max (\d+) (.*)$} $text] {
    set direction [expr {$kind eq "input" ? "in" : "out"}]
    if {[regexp {^\$(\w+)$} $target -> name]} {
      set patterns [dict get $lists $name]
    } elseif {![regexp {^\[get_ports \{?([^\}\]]*)\}?\]$} $target -> patterns]} {
      error "unread port delay target '$target' in $file"
    }
    foreach pattern $patterns { dict set budgets [list $direction $pattern] $delay }
  }
  return $budgets
}

# INPUT FILES
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlists $::env(FLAT_PARTITION_NETLISTS)
set sdc_file $::env(FLAT_SDC)
set cell_libraries $::env(FLAT_CELL_LIBERTY)
set macro_libraries $::env(FLAT_MACRO_LIBERTY)
set spef_files [dict create "" $::env(FLAT_TOP_SPEF)]
foreach entry $::env(FLAT_INSTANCE_SPEFS) {
  lassign [split $entry =] instance file
  dict set spef_files $instance $file
}
if {![llength $cell_libraries] || ![llength $macro_libraries]} { fail "no cell or macro Liberty given" }
foreach file [list $top_netlist {*}$partition_netlists $sdc_file {*}$cell_libraries {*}$macro_libraries {*}[dict values $spef_files]] {
  if {![file readable $file]} { fail "missing input $file" }
}
if {$failures} { exit 1 }

# DESIGN AND PARASITICS
# Read in the same order and with the same derates as the flat timing.
suppress_msg 1212
foreach file $cell_libraries { read_liberty $file }
set macro_cells {}
foreach file $macro_libraries {
  set before [get_libs *]
  read_liberty $file
  foreach library [get_libs *] {
    if {$library ni $before} { lappend macro_cells {*}[get_lib_cells [get_name $library]/*] }
  }
}
read_verilog $top_netlist
foreach file $partition_netlists { read_verilog $file }
link_design -no_black_boxes $design
dict for {instance file} $spef_files {
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# The tree is built in every netlist, so the port budgets count from the
# propagated mean arrival, as in the flat timing.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]

# WORST SLACK THROUGH EACH GROUP
proc worst_path {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set rows [open $rows_file w]
puts $rows [join {mode corner instance partition group direction ports budget_ps setup_ps hold_ps setup_start setup_end hold_start hold_end} "\t"]
puts $rows [join [list $mode $corner - - whole_design - - - [format %.1f $setup_wns] [format %.1f $hold_wns] - - - -] "\t"]
foreach instance [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $instance]
  set partition [get_property $instance ref_name]
  if {![dict exists $groups $partition]} {
    fail "$name: no port groups for $partition"
    continue
  }
  set budgets [sdc_budgets [file join $constraints_dir ${partition}_${mode}.sdc]]
  foreach group [dict get $groups $partition] {
    lassign $group label direction patterns
    set group_budgets [lsort -unique [lmap pattern $patterns {
      expr {[dict exists $budgets [list $direction $pattern]] ? [dict get $budgets [list $direction $pattern]] : "-"}
    }]]
    if {[llength $group_budgets] != 1 || $group_budgets eq "-"} {
      fail "$name $label: the ${partition}_${mode} SDC gives its ports the budgets [join $group_budgets {, }] (- for none)"
      continue
    }
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $name/$pattern }]]
    if {![llength $pins]} {
      fail "$name $label: no pin matches $patterns"
      continue
    }
    set setup [worst_path $pins max]
    set hold [worst_path $pins min]
    set figures {}
    foreach worst [list $setup $hold] {
      lappend figures [expr {$worst eq "" ? "-" : [format %.1f [lindex $worst 0]]}]
    }
    foreach worst [list $setup $hold] {
      lappend figures {*}[expr {$worst eq "" ? {- -} : [lrange $worst 1 2]}]
    }
    puts $rows [join [list $mode $corner $name $partition $label $direction $patterns $group_budgets {*}$figures] "\t"]
  }
}
close $rows

if {$failures} {
  file delete $rows_file
  puts "budget slack $mode $corner: $failures failure(s)"
  exit 1
}
puts "budget slack $mode $corner written to $rows_file"
