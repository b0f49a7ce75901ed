###############################################################################
# Created by write_sdc
###############################################################################
current_design tiny
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 941.1760 [get_ports {clk}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {b}]
set_output_delay 100.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]
