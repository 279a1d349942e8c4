# Slice, scan shift at 100 MHz
set clk_period 10000
source constraints/fre_slice.sdc
source constraints/fre_slice_drive.sdc

# The tester holds both test pins high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
