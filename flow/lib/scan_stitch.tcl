source $::env(FLOW_LIB)/scan.tcl

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_PIN_EDGE) 300 $::env(RESULTS_DIR)/scan_chains.txt
