# Top, functional mode
set clk_period 741
set hclk_period 2000
source constraints/fre_top.sdc
source constraints/fre_top_drive.sdc
