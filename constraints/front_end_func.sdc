# CLOCKS
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan is off and every BIST mux passes the functional address and data. The
# flow leaves both free (FLOW_MODES_MERGED), so that it buffers the scan enable
# and the mux selects and repairs the BIST paths along with the functional ones.
if { ![info exists ::env(FLOW_MODES_MERGED)] } {
  set_case_analysis 0 [get_ports scan_en]
  # The mux selects come from the test_enable register. Kit flops drive QN only, so QN = 1 holds the select low.
  set_case_analysis 1 [get_pins -hierarchical test_enable*/QN]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The seed table and the point FIFO have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# disparity stream, straight from the die's west pins
set_input_delay {*}$core -max 380 [get_ports {disp_tvalid disp_tdata* disp_tuser disp_tlast}]
# The top's tree reaches the front end's clock pin late enough that the
# disparity inputs missed hold at FF by up to 40 ps there, and their hold
# buffers could only sit in the spine, 30 um below the pins (run top-c: three
# BUFx2 on each input). The front end keeps 60 ps of that hold itself.
set_input_delay {*}$core -min -60 [get_ports {disp_tvalid disp_tdata* disp_tuser disp_tlast}]
set_output_delay {*}$core -max 380 [get_ports disp_tready]
set_output_delay {*}$core -min 0 [get_ports disp_tready]

# point words, configuration, MBIST and chains, register to register across the top
set hub_inputs [get_ports {rst_n pt_credit cfg_focal_baseline* cfg_baseline* cfg_cx* cfg_cy* cfg_image_width* cfg_weight_gain* cfg_min_disparity* cfg_hold cfg_seed_fill bist_en bist_valid bist_write bist_data bist_addr* bist_clear scan_in*}]
set hub_outputs [get_ports {pt_valid pt_data* cfg_held cfg_seed_busy bist_fail* scan_out*}]
set_input_delay {*}$core -max 668 $hub_inputs
set_input_delay {*}$core -min 0 $hub_inputs
set_output_delay {*}$core -max 668 $hub_outputs
set_output_delay {*}$core -min 0 $hub_outputs
