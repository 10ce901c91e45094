# Cuero-RDO lane partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Lane outline, fixed at RTL freeze (154.656 x 184.14 um, 53% utilization)
[[goal]]
figure = "die_area_um2"
max = 28479
