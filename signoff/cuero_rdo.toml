include = "signoff/cuero_rdo.limits.toml"
design = "designs/cuero_rdo.json"
related_clocks = [["clk", "aclk"]]
# The top reads eight lanes flat: every tool gets four times its time-out
patience = 4

[files]
synth = "build/cuero_rdo/synth.v"
odb = "build/cuero_rdo/final.odb"
gds = "build/cuero_rdo/final.gds"

# The testbench's model reports every enabled edge, so that the testbench
# can check that an idle store is disabled.
[[macro]]
name = "fakeram_256x64"
model = ["tests/fakeram_256x64.sv"]

[[macro]]
name = "rdo_lane"
lef = "build/rdo_lane_be/views/rdo_lane.lef"
gds = "build/rdo_lane_be/views/rdo_lane.gds"
lib = { slow = "build/rdo_lane_be/views/rdo_lane_slow.lib", typical = "build/rdo_lane_be/views/rdo_lane_typical.lib", fast = "build/rdo_lane_be/views/rdo_lane_fast.lib" }
model = ["rtl/rdo_lane.sv"]

[[mode]]
name = "func"
sdc = ["flow/top/cuero_rdo.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/cuero_rdo_shift.sdc"]

# The functional constraints declare the paths from scan_in[3:0] false, so
# those ports count as asynchronous in that mode
[[crossing]]
scheme = "static"
from = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan_en is low in functional mode, so every chain head takes its functional data and never samples scan_in; the functional testbench drives scan_in at random and checks every output"

# The SRAMs sit inside the lanes, and a lane's Liberty view carries no power,
# so each lane counts at its own sign-off's figure rounded up to the next
# half milliwatt (lane_be_6, 53.198 mW with 3 mW for each of its eight
# SRAMs). checks/lane_power.py fails when a lane build leaves it stale.
[power]
mode = "func"
macro_mw.rdo_lane = 53.5

# Scan flops replace the plain ones after synthesis, and the top's chains 4
# (clk) and 5 (aclk) are stitched after placement; the lanes carry chains 0
# to 3.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's chains are stitched after placement"

# Bits 1:0 of the commit command are reserved and must be 0, so nothing
# reads them (interface, Commit command).
[[allow]]
what = "unread_input"
names = ["commit_cmd[0]", "commit_cmd[1]"]
reason = "reserved bits of the commit command, which the dispatcher ignores"
