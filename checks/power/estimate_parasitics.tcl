# Placement parasitics of one level

# Read the placed level
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
puts "parasitics: read $::env(POWER_DEF)"

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
puts "parasitics: wrote placement estimates to $::env(POWER_SPEF)"
