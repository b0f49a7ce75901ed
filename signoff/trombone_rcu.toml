# Raycast cluster top (trombone_rcu) with four hardened lanes

include = ["signoff/trombone_rcu.limits.toml", "signoff/trombone_rcu.bumps.toml", "signoff/trombone_rcu.setup.toml"]
design = "designs/trombone_rcu.json"

# The top's DRC deck runs over an hour, beside the project's own checks
patience = 2

[files]
synth = "build/flow/trombone_rcu/synth/trombone_rcu.v"
def = "build/flow/trombone_rcu/final/trombone_rcu.def"
gds = "build/flow/trombone_rcu/final/trombone_rcu.gds"
