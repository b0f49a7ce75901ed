# Raycast cluster top constraints

# Mode
# Sign-off names the mode. Layout runs without one and leaves scan_en free,
# so the shift paths get their hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set noc_period 10000.0
} else {
  set core_period 941.176
  set noc_period 1000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_noc}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_noc}]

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
set sram_cells [get_lib_cells */fakeram*]

# Add the lanes' descent stacks where the lanes' netlists are read flat
set stack_cells [get_lib_cells -quiet */fakeregfile*]
if {[llength $stack_cells]} {
  set sram_cells [concat $sram_cells $stack_cells]
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Interface groups
set ray_inputs [get_ports {s_ray_tvalid s_ray_tdata* s_ray_tuser s_ray_tlast}]
set ray_outputs [get_ports s_ray_tready]
set hit_inputs [get_ports m_hit_tready]
set hit_outputs [get_ports {m_hit_tvalid m_hit_tdata* m_hit_tlast}]
set refill_inputs [get_ports {m_refill_arready m_refill_rvalid m_refill_rdata* m_refill_rid* m_refill_rresp* m_refill_rlast}]
set refill_outputs [get_ports {m_refill_arvalid m_refill_araddr* m_refill_arid* m_refill_arlen* m_refill_arsize* m_refill_arburst* m_refill_rready}]
if {$mode eq "func" || $mode eq "bist"} {
  set test_inputs [get_ports {test_mode scan_en bist_start}]
} else {
  set test_inputs [get_ports {test_mode scan_en scan_in* bist_start}]
}
set test_outputs [get_ports {scan_out* bist_done bist_fail}]

# Budgets count from the mean clock arrival at each interface's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside [at_mean_arrival clk_noc]

# Ray input, west edge
set_input_delay {*}$core_outside -max 380 $ray_inputs
set_input_delay {*}$core_outside -min 0 $ray_inputs
set_output_delay {*}$core_outside -max 380 $ray_outputs
set_output_delay {*}$core_outside -min 0 $ray_outputs

# Hit output, east edge
set_input_delay {*}$core_outside -max 420 $hit_inputs
set_input_delay {*}$core_outside -min 0 $hit_inputs
set_output_delay {*}$core_outside -max 420 $hit_outputs
set_output_delay {*}$core_outside -min 0 $hit_outputs

# Refill port, south edge
set_input_delay {*}$noc_outside -max 500 $refill_inputs
set_input_delay {*}$noc_outside -min 0 $refill_inputs
set_output_delay {*}$noc_outside -max 500 $refill_outputs
set_output_delay {*}$noc_outside -min 0 $refill_outputs

# Test ports take half of the core period
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
if {$mode eq "func" || $mode eq "bist"} {
  # scan_in and scan_out carry chain data in scan shift only. While scan_en
  # is low the scan flops take no scan_in and nothing samples scan_out, as
  # the specification gives them no meaning there. scan_in is bounded as an
  # asynchronous pin, since the chains start on either clock, and the path to
  # scan_out from the far lane's chain end, across the die, keeps its hold
  # check only.
  set_max_delay 941.176 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Clock domain crossings
# clk_core and clk_noc are asynchronous. Every path between them passes a
# synchronizer or a Gray-coded FIFO pointer, so its delay is bounded to one
# core period and its hold check is dropped. In scan shift the tester drives
# both clock ports from one 10 ns clock, so paths between the domains are
# timed for setup there. Their hold check is dropped in shift too: the only
# paths that shift uses cross through the chains' lockup latches, which hold
# the data for half a shift cycle, and the functional paths are not captured
# while scan_en is high.
if {$mode ne "shift"} {
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
}
if {$mode eq "shift"} {
  # scan_in leads a chain into a clk_noc flop, so it keeps its hold check
  set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_noc]
} else {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
}
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
if {$mode eq "layout"} {
  # Layout leaves scan_en free, and the scan ports reach the clk_noc flops
  # too. They change on the shift clock, so they get the scan ports' ten
  # periods there as well.
  set_max_delay [expr {10 * 941.176}] -ignore_clock_latency -from [get_ports {scan_en scan_in*}] -to [get_clocks clk_noc]
}

# Asynchronous resets
# Both reset pins reach only their two-stage synchronizers, so they are
# bounded like a crossing and have no hold check.
# The zero input delays only give their paths a start for the bound.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$noc_outside 0 [get_ports rst_noc_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_core_n rst_noc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]
