# Constraints of the reset timing case, written as the top's are for its core clock and raw reset
create_clock -name clk -period 741 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports data]
set_input_delay -clock clk -min 0 [get_ports data]
set_output_delay -clock clk -max 370 [get_ports {direct_out copied_out}]
set_output_delay -clock clk -min 0 [get_ports {direct_out copied_out}]
set_max_delay 741 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
