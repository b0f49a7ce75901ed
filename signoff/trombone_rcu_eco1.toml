# Raycast cluster top after functional ECO 1: a BIST pin edge at the end of a pin run

include = ["signoff/trombone_rcu.limits.toml", "signoff/trombone_rcu.bumps.toml", "signoff/trombone_rcu.setup.toml"]
design = "build/eco/trombone_rcu_eco1.json"

# The top's DRC deck runs over an hour, beside the project's own checks
patience = 2

# The patched RTL's synthesis, and the routed top after the ECO
[files]
synth = "build/eco/synth/trombone_rcu.v"
def = "build/flow/trombone_rcu_eco1/final/trombone_rcu.def"
gds = "build/flow/trombone_rcu_eco1/final/trombone_rcu.gds"

# Release 1.3's routed top, which the ECO edits
[frozen]
start = "build/flow/trombone_rcu/final/trombone_rcu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = ["_65773_", "_65774_", "_65775_"]
reason = "the old next-state cone of u_config.pin_pending_q, which no other register reads (an OA211, an AO32 and the inverter of the register's own output), is taken out for the new one"

# Size of the change
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

# At most 1% of the 56,379 signal and clock nets of release 1.3's top
[[goal]]
figure = "nets_rerouted"
max = 563

# Timing margin in every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
