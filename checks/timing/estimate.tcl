# Estimated parasitics of a placed level

# Read the placed level
foreach lef $::env(ESTIMATE_LEFS) {
  if {![file exists $lef]} {
    puts "estimate: FAIL, LEF $lef is missing"
    exit 1
  }
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(ESTIMATE_DEF)]} {
  puts "estimate: FAIL, DEF $::env(ESTIMATE_DEF) is missing"
  exit 1
}
read_def $::env(ESTIMATE_DEF)
puts "estimate: read $::env(ESTIMATE_DEF)"

# Estimate the wires from placement
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate: wrote $::env(ESTIMATE_SPEF)"

# Write the netlist under the same names
# Physical cells carry no timing, and the layout's own netlist view may lack
# the scan outputs, so the netlist is written afresh from the DEF.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ESTIMATE_NETLIST)
puts "estimate: wrote $::env(ESTIMATE_NETLIST)"
