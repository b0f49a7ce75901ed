# DEF and netlist of a saved layout stage

# Inputs come from the environment: LAYOUT_DB, and the outputs LAYOUT_DEF and
# LAYOUT_NETLIST. The netlist leaves out tap cells and the scan outputs, which
# the RTL ties low, for the equivalence check.
file mkdir [file dirname $::env(LAYOUT_DEF)] [file dirname $::env(LAYOUT_NETLIST)]
read_db $::env(LAYOUT_DB)
puts "views: read $::env(LAYOUT_DB)"

# Write the DEF
write_def $::env(LAYOUT_DEF)
puts "views: wrote $::env(LAYOUT_DEF)"

# Drop the scan outputs and write the netlist
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
puts "views: wrote $::env(LAYOUT_NETLIST)"
