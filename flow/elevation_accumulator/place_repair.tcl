source $::env(TOP_LIMITS_TCL)
source $::env(FLOW_LIB)/place_repair.tcl
