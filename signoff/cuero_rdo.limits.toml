# Cuero-RDO top: targets of the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core and AXI clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Coefficient input, west edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Rate output, east edge
[[timing.port]]
name = "rate_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Commit command, east edge
[[timing.port]]
name = "commit_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# AXI4-Lite configuration, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 1.100]

# Remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput on the dense workload, percent of peak
[[goal]]
figure = "bench_sustained_pct"
min = 80

# Last context update to rate on the east edge
[[goal]]
figure = "bench_rate_latency_cycles"
max = 6

# Die outline, fixed at RTL freeze (728.176 x 410.6 um)
[[goal]]
figure = "die_area_um2"
max = 298990
