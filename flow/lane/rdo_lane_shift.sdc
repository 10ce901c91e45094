# rdo_lane scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Port budgets, from the mean clock arrival at the lane's registers
# The top brings no input sooner than 17 ps after the early clock at the
# register nearest that mean, at FF in either mode (Cuero-RDO integration
# notes, section Lane port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $lane_inputs
set_input_delay {*}$outside -min 17 $lane_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
