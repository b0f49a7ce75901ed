# Raycast cluster top (trombone_rcu) with four hardened lanes

include = "signoff/trombone_rcu.limits.toml"
design = "designs/trombone_rcu.json"

[files]
synth = "build/flow/trombone_rcu/synth/trombone_rcu.v"
def = "build/flow/trombone_rcu/final/trombone_rcu.def"
gds = "build/flow/trombone_rcu/final/trombone_rcu.gds"

# Modes: functional, scan shift and memory BIST, from one SDC
[[mode]]
name = "func"
sdc = ["constraints/trombone_rcu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trombone_rcu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/trombone_rcu.sdc"]

# Port budgets beside the specification's
# Scan, test mode and BIST start and status reach the top unregistered and get
# half the core period. In scan shift the functional ports keep their delays
# against the 10 ns shift clock, the ray input's 380 ps being the least.
[[timing.port]]
name = ["scan_*", "test_mode", "bist_*"]
input_ns = [0.0, 0.470588]
output_ns = [0.0, 0.470588]

[[timing.port]]
name = ["s_ray_*", "m_hit_*", "m_refill_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Both resets are asynchronous pins, each released by a two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, asserted at once and released through rcu_sync in their own domain"

# Test ports take half of the core period
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "bist_start", "scan_out*", "bist_done", "bist_fail"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]

# In scan shift the interfaces keep their functional budgets
[[timing.port]]
name = ["s_ray_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_hit_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["m_refill_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# The lane partition, placed four times
[[macro]]
name = "rcu_lane"
lef = "build/flow/rcu_lane/views/rcu_lane.lef"
gds = "build/flow/rcu_lane/final/rcu_lane.gds"
lib = { slow = "build/flow/rcu_lane/views/rcu_lane_slow.lib", typical = "build/flow/rcu_lane/views/rcu_lane_typical.lib", fast = "build/flow/rcu_lane/views/rcu_lane_fast.lib" }

# The top's SRAMs: ray queue and L2 banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# The lanes' SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
