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

# Port budgets
# Scan and test controls reach the lane unregistered and get half the period.
# Every functional port is registered on both sides of the boundary and gets
# 740 ps outside the lane, where the top's register and wire take about 720 ps
# on the longest dispatch, crossbar and hit paths. An input changes no sooner
# than 20 ps after the clock, the least clock to output of the top's register.
[[timing.port]]
name = ["*"]
input_ns = [0.020, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "ray_*", "hit_*", "l2_*", "cfg_*", "busy", "wake", "inval_*", "report_req", "bist_*"]
input_ns = [0.020, 0.740]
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

# The deep stack's register file, which a lane uses only with more than eight rays
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The top's SRAMs, which the bench simulates around the lane
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# Ports that the hit record and ray descriptor formats leave constant or unused
[[allow]]
what = "constant_output"
names = ["hit_data[62]", "hit_data[63]", "hit_data[64]", "hit_data[66]", "hit_data[67]", "hit_data[68]", "hit_data[69]", "hit_data[70]", "hit_data[71]"]
reason = "record bits 63:62 and 71:70 carry no field, a lane only sends counter reports (kind 2), and the top writes the lane number in bits 69:68"

[[allow]]
what = "unread_input"
names = ["ray_data[224]", "ray_data[225]", "ray_data[226]", "ray_data[227]", "ray_data[228]", "ray_data[229]", "ray_data[230]", "ray_data[231]", "ray_data[232]", "ray_data[233]", "ray_data[234]", "ray_data[235]", "ray_data[236]", "ray_data[237]", "ray_data[238]", "ray_data[239]", "ray_data[240]", "ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]", "ray_data[245]", "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]", "ray_data[250]", "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]", "ray_data[255]"]
reason = "descriptor bits 255:224 carry no field"
