read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(FLOW_LIB)/core_size.tcl
