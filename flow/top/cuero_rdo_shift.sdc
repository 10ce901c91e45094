# cuero_rdo scan shift mode

# Shift clocks, 10 ns on both, rising edges aligned
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 40 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical Liberty view, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift mode selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit
# The lanes' views give their pins no slew limit, so a long wire into a lane
# went unrepaired with 1.1 ns of slew. The library's own limit is set on
# every pin.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# AXI side: its ports and chain 5 of the aclk registers
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn scan_in[5]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[5]}]
set_input_delay {*}$axi_clock -max 2000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 2000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Core side: every other port
set core_inputs [get_ports {coef_valid coef_level[*] coef_tag[*] rate_ready commit_valid commit_cmd[*] rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {coef_ready rate_valid rate_data[*] commit_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
