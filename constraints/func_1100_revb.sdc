# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]

# The top level divides cfg_clk from core_clk and brings it in on its own pin, with its rising edges on every
# other core_clk rising edge. Both clocks start at time zero, so the crossings are timed at one core_clk period.
create_clock -name cfg_clk -period 1818 -waveform {0 909} [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro's Liberty is typical only, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds scan shift off, which also holds the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# REQUEST PORTS
set request_inputs [get_ports {req0_valid req0_data* req1_valid req1_data* req2_valid req2_data* req3_valid req3_data*}]
set_input_delay {*}$core -max 473 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set request_ready [get_ports {req0_ready req1_ready req2_ready req3_ready}]
set_output_delay {*}$core -max 364 $request_ready
set_output_delay {*}$core -min 0 $request_ready

# NOTIFICATION STREAM
set_input_delay {*}$core -max 364 [get_ports ntf_ready]
set_input_delay {*}$core -min 0 [get_ports ntf_ready]
set notification [get_ports {ntf_valid ntf_data*}]
set_output_delay {*}$core -max 455 $notification
set_output_delay {*}$core -min 0 $notification

# AXI4-LITE
set axi_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set_input_delay {*}$cfg -max 818 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_output_delay {*}$cfg -max 818 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# RESETS
set_input_delay {*}$core -max 364 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 728 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# SCAN
# Chain 15 holds the cfg_clk registers, the others hold core_clk registers.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 364 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$cfg -max 728 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 364 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$cfg -max 728 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
