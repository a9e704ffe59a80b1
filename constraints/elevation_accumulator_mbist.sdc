# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# Scan is off, the reset synchronizers are in use, and every BIST mux passes the March operation from the collar registers.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# The MBIST controller's bist_en register selects the muxes here and in every partition. Kit flops drive QN only, so QN = 0 holds the selects high.
set_case_analysis 0 [get_pins -hierarchical *bist_en*/QN]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The snapshot SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# disparity stream from the matcher on the west edge
set disparity_inputs [get_ports {disp_tvalid disp_tdata* disp_tuser disp_tlast}]
set_input_delay {*}$core -max 330 $disparity_inputs
set_input_delay {*}$core -min 0 $disparity_inputs
set_output_delay {*}$core -max 330 [get_ports disp_tready]
set_output_delay {*}$core -min 0 [get_ports disp_tready]

# profile stream to the suspension interface across the die
set profile_outputs [get_ports {prof_tvalid prof_tdata* prof_tlast}]
set_input_delay {*}$core -max 520 [get_ports prof_tready]
set_input_delay {*}$core -min 0 [get_ports prof_tready]
set_output_delay {*}$core -max 520 $profile_outputs
set_output_delay {*}$core -min 0 $profile_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, held by the tester in this mode and timed like the disparity pins
# The top's own chains 6 and 7 hold the fabric domain's flops (scan_chains.txt
# of the top's placement), so their ports count from fabric_clk. Counted from
# core_clk, they would make each chain end a clock crossing.
set core_chain_inputs {}
foreach port [get_ports scan_in*] {
  if { [get_full_name $port] ni {scan_in[6] scan_in[7]} } {
    lappend core_chain_inputs $port
  }
}
set core_chain_outputs {}
foreach port [get_ports scan_out*] {
  if { [get_full_name $port] ni {scan_out[6] scan_out[7]} } {
    lappend core_chain_outputs $port
  }
}
set_input_delay {*}$core -max 330 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 330 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$fabric -max 330 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$fabric -max 330 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[6] scan_out[7]}]

# RESETS
# Each reset pin is asynchronous and meets its own two-flop synchronizer, so its path is bounded by one core period.
# Flat timing found the synchronizers' first flops unconstrained, since the
# pins had no input delay for the maximum delay to start from.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizer absorbs the pin's timing, so the pin has no hold check.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# core_clk and fabric_clk are asynchronous. Single bits cross through two-flop synchronizers, and a configuration set or MBIST result is held stable until the handshake that carries it has passed its synchronizer, which takes two cycles of the receiving clock. One core period bounds every path from fabric to core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# One core period also bounds every path from core to fabric, which is shorter than the fabric's own period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Crossing paths have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# As above, from core to fabric.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
