# Slice, functional mode
set clk_period 741
source constraints/fre_slice.sdc
source constraints/fre_slice_drive.sdc

# test_mode is tied low outside test and only bypasses reset synchronizers
set_case_analysis 0 [get_ports test_mode]
