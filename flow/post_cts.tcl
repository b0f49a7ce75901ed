# Port budgets after the clock tree

# The constraints count port delays from the mean clock arrival at the
# interface registers, which exists only once the tree is built. Read them
# again here, then repair against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
