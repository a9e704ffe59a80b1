source $::env(PROJECT_DIR)/flow/front_end/fanout.tcl
source $::env(FLOW_LIB)/place_repair.tcl
