# CLOCKS
# In shift both clock pins carry the same 100 MHz test clock in phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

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
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# PORTS
# Every port keeps its functional clock, with the shift budget of 4 ns.
set cfg_inputs [get_ports {cfg_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready scan_in[15]}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp* scan_out[15]}]
set core_inputs [get_ports {core_rst_n scan_en req*_valid req*_data* ntf_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {req*_ready ntf_valid ntf_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
