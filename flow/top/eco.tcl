# Top ECO on the routed database: the last hold and setup misses, repaired on extracted wires
set start_db 5_2_route.odb
set corners {SS FF}
set slice_budgets 1
source flow/top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/common/report.tcl

# Port budgets count from the mean clock arrival at the registers, which the constraints pick
# when they are read: read them on extracted wires, as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc_file

# Detailed routing takes up to 20 ps off the shortest paths at the fast corner against the
# global route's estimate, so hold is mended here, where the wires are real
set eco_hold_margin 4

# Flat timing counts the port delays from the register nearest the mean clock arrival over the
# slices' registers too, which the slices' trees clock about 11 ps ahead of the spine at FF. In
# run d2 that reference sat 16 ps ahead of this one, so the scan input of a top chain read 16 ps
# less hold flat than here, -3.3 ps into its first flop. The repair takes the minimum delays of
# chains 40 to 44 16 ps early; the final stage and sign-off read the constraints as written. The
# descriptor inputs keep theirs: a hold buffer at a skid register's data pin also lengthens the
# path from p<n>_desc_valid through its select, which has the least setup slack of the top, and
# their flat hold is above +10 ps anyway. Chains 0 to 39 start in the slices, whose registers
# flat timing clocks near that reference.
set_input_delay {*}[at_mean_arrival clk] -min -16 [get_ports {scan_in[40] scan_in[41] scan_in[42]
  scan_in[43] scan_in[44]}]

# No setup margin: with the constraints read on extracted wires, sign-off read +22.2 ps on a
# database that this stage had left at +9.5 ps without one, and the 20 ps kept before gained
# 0.3 ps here and 0.2 ps at sign-off (runs/port_budgets.rst)
set eco_setup_margin 0
set extraction_rules $platform/rcx_patterns.rules
source $::env(ROUTED_REPAIR)

# The routed repair stops on any router marker left; the count is kept for the routing check
set channel [open $build/5_3_eco_markers.txt w]
puts $channel "router markers after the ECO: $remaining"
close $channel

check_antennas
report_stage 5_3_eco
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
