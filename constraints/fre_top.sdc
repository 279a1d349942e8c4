# Top constraints shared by both modes; the mode file sets clk_period and hclk_period first

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the slices have only a typical view, so their own delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Descriptor ports
set_input_delay {*}$core -max 300 [get_ports {p*_desc_valid p*_desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {p*_desc_valid p*_desc_data[*]}]
set_output_delay {*}$core -max 300 [get_ports p*_desc_ready]
set_output_delay {*}$core -min 0 [get_ports p*_desc_ready]

# Decision ports
set_output_delay {*}$core -max 370 [get_ports p*_dec_*]
set_output_delay {*}$core -min 0 [get_ports p*_dec_*]

# AHB-Lite ports
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus -max 900 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 900 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$bus -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 45} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Scan data only moves in shift, at 100 MHz, so the tester side keeps a nominal 100 ps here
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Chain 45 shifts on hclk
set_input_delay {*}$bus -max 100 [get_ports {scan_in[45]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[45]}]
set_output_delay {*}$bus -max 100 [get_ports {scan_out[45]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[45]}]

# Test pins
# scan_en and test_mode change only in test, between shift cycles of 10 ns, and are static
# while the clocks run. Each is bounded by half the shift period from its pin to every scan
# flop, clock gate and reset bypass of the die, slices included, and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Raw resets
# Both raw resets assert asynchronously and are released through synchronizers, so they get
# no port delay, only a bound of one core period on their wiring, and no hold check
set_max_delay 741 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The raw AHB reset also idles hreadyout and hresp without a clock edge. The master, in the
# same reset, samples them at the next hclk edge at the earliest, so the path is bounded by one
# hclk period, less the output delay
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

# Crossings
# clk and hclk are asynchronous. Every crossing is a four-phase handshake with held data
# behind a two-flop synchronizer, so a bound of one core period keeps the data ahead of
# the synchronized request, and hold is meaningless across the two clocks
set_max_delay 741 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 741 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
