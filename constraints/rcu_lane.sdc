# Ray lane constraints

# Mode
# Sign-off names the mode. Layout runs without one and leaves scan_en free,
# so the shift paths get their hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# clk_core
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 941.176
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
if {$mode eq "shift"} {
  # Scan shift holds scan_en and test_mode high, which opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode is static and low outside scan, so its paths are never timed
  set_case_analysis 0 [get_ports test_mode]
  if {$mode ne "layout"} {
    # Functional and BIST runs hold scan_en low
    set_case_analysis 0 [get_ports scan_en]
  }
}
if {$mode eq "layout"} {
  # Scan enable and the scan ports change only on the 10 ns shift clock, so
  # their paths get ten core periods for setup while hold stays at the
  # launching edge
  set_multicycle_path 10 -setup -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 10 -setup -to [get_ports scan_out*]
  set_multicycle_path 9 -hold -to [get_ports scan_out*]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the cell derate
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every functional lane port is registered on both sides of the boundary. The
# top's side gets 740 ps from the mean clock arrival, and the lane keeps 171 ps
# after the 30 ps uncertainty for its port buffer, wire and register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set lane_inputs [delete_from_list [all_inputs -no_clocks] $test_inputs]
set lane_outputs [delete_from_list [all_outputs] $test_outputs]
set_input_delay {*}$outside -max 740 $lane_inputs

# The top drives every functional input from a register, whose clock to
# output at the fast corner is over 20 ps, so hold is held to that. The
# register shifts in scan shift and keeps that clock to output.
set_input_delay {*}$outside -min 20 $lane_inputs
set_output_delay {*}$outside -max 740 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Scan and test controls reach the lane unregistered and take half the period
set_input_delay {*}$outside -max [expr {$core_period / 2}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$core_period / 2}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
