# Top, scan shift with both clocks at 100 MHz
set clk_period 10000
set hclk_period 10000
source constraints/fre_top.sdc
source constraints/fre_top_drive.sdc

# The tester holds both test pins high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
