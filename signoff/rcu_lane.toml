# Ray lane partition (rcu_lane)

include = "signoff/rcu_lane.limits.toml"
design = "designs/rcu_lane.json"

[files]
synth = "build/flow/rcu_lane/synth/rcu_lane.v"
def = "build/flow/rcu_lane/final/rcu_lane.def"
gds = "build/flow/rcu_lane/final/rcu_lane.gds"

# Modes: functional, scan shift and memory BIST, from one SDC
[[mode]]
name = "func"
sdc = ["constraints/rcu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rcu_lane.sdc"]

# The descent stack's estimate for the drop
[power.macro_mw]
fakeregfile_64x64 = 1.5

# Port budgets
# Scan and test controls reach the lane unregistered and get half the period.
# Every functional port is registered on both sides of the boundary and gets
# 740 ps outside the lane, where the top's register and wire take about 720 ps
# on the longest dispatch, crossbar and hit paths.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "ray_*", "hit_*", "l2_*", "cfg_*", "busy", "wake", "inval_*", "report_req", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# SRAMs with their simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
