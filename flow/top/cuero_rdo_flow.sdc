# cuero_rdo flow constraints

# The flow reads these in place of the functional mode's file. They differ
# only in the test controls, so keep the two in step.

# Core and AXI clocks, one source with rising edges aligned, timed as related
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
create_clock -name aclk -period 2500 -waveform {0 1250} [get_ports aclk]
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

# Coefficient port, west edge
set coef_inputs [get_ports {coef_valid coef_level[*] coef_tag[*]}]
set_input_delay {*}$core_clock -max 500 $coef_inputs
set_input_delay {*}$core_clock -min 0 $coef_inputs
set_output_delay {*}$core_clock -max 500 [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0 [get_ports coef_ready]

# Rate port, east edge
set rate_outputs [get_ports {rate_valid rate_data[*]}]
set_input_delay {*}$core_clock -max 625 [get_ports rate_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rate_ready]
set_output_delay {*}$core_clock -max 625 $rate_outputs
set_output_delay {*}$core_clock -min 0 $rate_outputs

# Commit port, east edge
set commit_inputs [get_ports {commit_valid commit_cmd[*]}]
set_input_delay {*}$core_clock -max 560 $commit_inputs
set_input_delay {*}$core_clock -min 0 $commit_inputs
set_output_delay {*}$core_clock -max 560 [get_ports commit_ready]
set_output_delay {*}$core_clock -min 0 [get_ports commit_ready]

# AXI4-Lite slave and its reset, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 1100 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1100 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Reset and test ports
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 625 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Test controls
# scan_en and test_mode stay free here, so that the scan paths into SI get
# hold repair and both nets are buffered. Sign-off holds them by case
# analysis in each mode. They change only between shift and capture, so
# they get the 10 ns shift period (eight cycles) for setup and no hold
# check. A hold multicycle instead left the clock gates' SE pins 8.3 ns
# short, which repair cannot buffer.
# Each change is taken to arrive at most 625 ps after a rising edge of clk
# and to hold for eight cycles (10 ns). With no hold check, every edge
# before the eighth may see either value.
set test_controls [get_ports {scan_en test_mode}]
set_multicycle_path -setup 8 -from $test_controls
set_false_path -hold -from $test_controls

# Scan inputs
# The functional mode's file declares scan_in false, since scan_en holds
# the chain heads on their functional data there. The flow keeps them timed,
# so that the shift paths from them get setup and hold repair.
