# Cuero-RDO lane partition: implementation
include = ["signoff/rdo_lane.limits.toml", "signoff/rdo_lane.sources.toml"]
design = "designs/rdo_lane.json"

[files]
synth = "build/rdo_lane_be/results/asap7/rdo_lane/base/1_2_yosys.v"
odb = "build/rdo_lane_be/results/asap7/rdo_lane/base/6_final.odb"
gds = "build/rdo_lane_be/results/asap7/rdo_lane/base/6_final.gds"

# The testbench's model reports every enabled edge, so that the testbench
# can check that an idle store is disabled.
[[macro]]
name = "fakeram_256x64"
model = ["tests/fakeram_256x64.sv"]

# Lane ports: each is registered at its pin, and the top keeps 875 ps of the
# cycle for its own flop and up to 560 um of wire. No input arrives sooner
# than 17 ps after the lane's reference clock (integration notes).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.017, 0.875]
output_ns = [0.0, 0.875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.017, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional mode
[[mode]]
name = "func"
sdc = ["flow/lane/rdo_lane.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["flow/lane/rdo_lane_shift.sdc"]

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0

# Scan flops replace the plain ones after synthesis, and their chains are
# stitched after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"
