# Trombone-RCU ray lane partition (rcu_lane), placed four times in the top

kind = "block"
kit = "asap7"

# Planned size: ceiling at twice the lane estimate of 26,000 cells
cells = 52000

# Static drop at full-load power: the lane's share of 3% at 1.25x load
[limits]
ir_drop_pct = 0.8

# Lanes route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional and memory BIST at 1.0625 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# SRAM power estimates for the drop
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.5

# Outline at 54% utilization, from the first synthesis with seven rays a lane
[[goal]]
figure = "die_area_um2"
max = 22430.0
