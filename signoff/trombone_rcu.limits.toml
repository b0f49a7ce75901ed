# Trombone-RCU top (trombone_rcu) with four rcu_lane partitions

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: ceiling at twice its estimate of 16,000 cells
cells = 32000

# Static drop at full-load power: the top's share of 3% at 1.25x load
[limits]
ir_drop_pct = 1.6

# Top signals to M7, power on M8 and M9 from the bumps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs: within one clk_core period
[timing]
max_delay_ns = 0.941176

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core", "clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional and memory BIST
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Ray and configuration input: the front end abuts the west edge
[[timing.port]]
name = ["s_ray_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Hit output on the east edge
[[timing.port]]
name = ["m_hit_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Refill port on clk_noc, router farther off
[[timing.port]]
name = ["m_refill_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power estimates for the drop
[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram7_64x256 = 5.0

# Sustained issue rate of the lanes in the testbench workload
[[goal]]
figure = "bench_issue_pct"
min = 99.0

# Outline: four lane outlines in a row with 10.8 um channels, at 3:1
[[goal]]
figure = "die_area_um2"
max = 195750.0
