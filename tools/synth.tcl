# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

# Read libraries, macros last since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells that layout can't use or that have no scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
# Sign-off pairs registers with the RTL by name, and the scan swap needs the
# inverting flops (DFFHQN) to find their SDFH twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie cells and threads
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(SYNTH_THREADS)

# Read the RTL
set rtl_args [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_SOURCES)

# Read the constraints of the layout flow
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence check
synthesize -stages $out/stages

# Write reports and the netlist
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
