# Constraints of the timing checks' bad case

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports in_data]
set_load 5 [get_ports out_data]
set_input_delay -clock clk_core 100 [get_ports in_data]
set_output_delay -clock clk_core 100 [get_ports out_data]
