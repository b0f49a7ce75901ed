# Timing ECO on the routed database

# The last setup and hold misses after routing are repaired on the routed
# database with extracted parasitics at both corners, and only the nets that
# the repair touched are routed again. Repair keeps ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN ps in hand, since sign-off's own extraction and timing
# differ from the flow's by a few ps.
set rules $::env(ECO_RCX_RULES)

# Read both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
puts "eco: read $::env(ECO_DB_IN)"

# Extract the routed wires and time with them
# Timing takes the extraction through a SPEF, written and read back for
# each corner. The kit has one rule set, so both corners get the same wires.
proc eco_extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Time the routed layout
eco_extract $rules $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair with room for the new cells
if {[info exists ::env(ECO_TOOL_TCL)] && $::env(ECO_TOOL_TCL) ne ""} {
  source $::env(ECO_TOOL_TCL)
}
remove_fillers
global_route -start_incremental

# Give every switching port a buffer of its own
# Placement repair takes a port buffer out where it costs time, which leaves
# a port on a register's pin.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
      set bare 0
      break
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]]
    incr port_buffers
  }
}
puts "eco: $port_buffers input ports buffered"

# Repair slew and load of the static test ports' trees, where the level names
# them. The constraints hold these ports at 0 outside scan, so their nets
# carry no slew and no repair before this one buffers them, while sign-off
# judges their slew. Its extraction reads such slews a few percent higher
# than the flow's, so a tenth of each limit is kept in hand.
if {[info exists ::env(ECO_STATIC_PORTS)] && $::env(ECO_STATIC_PORTS) ne ""} {
  set static_ports [get_ports $::env(ECO_STATIC_PORTS)]
  unset_case_analysis $static_ports
  repair_design -slew_margin 10
  set_case_analysis 0 $static_ports
}

# Balance the clock first, where the level has a step for it
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
# Keep the repair to the failing paths: no cell is sized down, no buffer is
# removed, no pin swapped and no gate cloned, since the rest met and is routed
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# Take back surplus hold delay, where the level has a step for it
if {[info exists ::env(ECO_TRIM_TCL)] && $::env(ECO_TRIM_TCL) ne ""} {
  source $::env(ECO_TRIM_TCL)
}
detailed_placement
check_placement

# Route the touched nets again, then fill
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# Time the repaired layout
eco_extract $rules $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(ECO_DB_OUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
puts "eco: wrote $::env(ECO_DB_OUT)"
