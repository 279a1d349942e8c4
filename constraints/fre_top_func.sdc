# Top, functional mode
set clk_period 741
set hclk_period 2000
source constraints/fre_top.sdc
source constraints/fre_top_drive.sdc

# test_mode is tied low outside test and only bypasses the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
