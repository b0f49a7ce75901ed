# Abstract and timing view of a placed partition, one corner a session

# The environment gives VIEW_DB, VIEW_LIBS (one corner's Liberty), VIEW_SDC,
# VIEW_PROPAGATED (1 after the clock tree), VIEW_SPEF (empty before routing),
# VIEW_LIB and VIEW_LEF. Each corner
# gets a session of its own, since a session with several corners gives every
# view the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)

# Take the routed parasitics where there are any
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Once the tree is built the model carries its delay, but no source latency
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# The abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
