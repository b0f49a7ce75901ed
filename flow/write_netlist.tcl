# Netlist and parasitics of a routed level

read_db $::env(VIEW_DB)
puts "views: read $::env(VIEW_DB)"

# Leave fill, decap and tap cells out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "views: wrote $::env(VIEW_NETLIST) without [llength $physical] physical-only masters"

# Extract the routed wires
# ASAP7's extraction rules hold a single model with no corner tables, so
# the extraction is the same at SS, TT and FF. Each corner's SPEF is that one
# extraction under the corner's name, and only the Liberty differs between
# corners.
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
foreach spef $::env(VIEW_SPEFS) {
  write_spef $spef
  puts "views: wrote $spef"
}
