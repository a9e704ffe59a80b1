# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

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
# The front end keeps 60 ps of the disparity inputs' hold, as in the functional mode.
set_input_delay {*}$core -min -60 [get_ports {disp_tvalid disp_tdata* disp_tuser disp_tlast}]
set_output_delay {*}$core -max 380 [get_ports disp_tready]
set_output_delay {*}$core -min 0 [get_ports disp_tready]

# point words, configuration and MBIST, as in the functional modes
set hub_inputs [get_ports {rst_n pt_credit cfg_focal_baseline* cfg_baseline* cfg_cx* cfg_cy* cfg_image_width* cfg_weight_gain* cfg_min_disparity* cfg_hold cfg_seed_fill bist_en bist_valid bist_write bist_data bist_addr* bist_clear}]
set hub_outputs [get_ports {pt_valid pt_data* cfg_held cfg_seed_busy bist_fail*}]
set_input_delay {*}$core -max 668 $hub_inputs
set_input_delay {*}$core -min 0 $hub_inputs
set_output_delay {*}$core -max 668 $hub_outputs
set_output_delay {*}$core -min 0 $hub_outputs

# chains, straight from the top's test pins
set_input_delay {*}$core -max 5500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 5500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
