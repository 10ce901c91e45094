include = "signoff/cuero_rdo.limits.toml"
design = "designs/cuero_rdo.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/cuero_rdo/synth.v"
odb = "build/cuero_rdo/final.odb"
gds = "build/cuero_rdo/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rdo_lane"
lef = "build/rdo_lane/views/rdo_lane.lef"
gds = "build/rdo_lane/views/rdo_lane.gds"
lib = { slow = "build/rdo_lane/views/rdo_lane_slow.lib", typical = "build/rdo_lane/views/rdo_lane_typical.lib", fast = "build/rdo_lane/views/rdo_lane_fast.lib" }
model = ["rtl/rdo_lane.sv"]

[[mode]]
name = "func"
sdc = ["flow/top/cuero_rdo.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/cuero_rdo_shift.sdc"]

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
