# Slice constraints shared by both modes; the mode file sets clk_period first

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Spine budgets
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set_input_delay {*}$spine -max 400 [all_inputs -no_clocks]
set_input_delay {*}$spine -min 20 [all_inputs -no_clocks]

# scan_en is not registered at the pin: it reaches every scan flop and clock gate of the
# slice, and the top needs most of the cycle to bring it across the die
set_input_delay {*}$spine -max 450 [get_ports scan_en]
set_output_delay {*}$spine -max 400 [all_outputs]
set_output_delay {*}$spine -min -30 [all_outputs]
