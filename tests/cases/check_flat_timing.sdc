# Clocks too fast for the small stitched top, for the flat timing check
create_clock -name clk -period 60 -waveform {0 30} [get_ports clk]
create_clock -name aclk -period 120 -waveform {0 60} [get_ports aclk]
set_input_delay -clock clk 10 [get_ports {scan_in[*] scan_en test_mode rst_n}]
set_output_delay -clock clk 10 [get_ports {scan_out[*]}]
