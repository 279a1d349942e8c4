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
set spine_inputs [get_ports {desc_valid desc_data[*] desc_stamp[*] time_stamp[*] par_* probe_valid probe_index[*] slice_id[*] rst_n test_mode scan_in[*] hist_req}]
set_input_delay {*}$spine -max 400 $spine_inputs
set_input_delay {*}$spine -min 20 $spine_inputs
set_output_delay {*}$spine -max 400 [all_outputs]
set_output_delay {*}$spine -min -30 [all_outputs]

# Scan enable
# scan_en changes only in test, between shift cycles of 10 ns, so it gets no spine budget. Its
# tree to every scan flop and clock gate is bounded by half the shift period instead, and it
# has no hold check because it is static while the clock runs.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
