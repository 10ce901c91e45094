# Lane constraints with a port that the lane does not have
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk -max 875 [get_ports grp_levels]
