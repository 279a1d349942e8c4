# Top timing views for integration: functional periods, no driving cell, so clock arcs stay clean of it
set clk_period 741
set hclk_period 2000
source constraints/fre_top.sdc
set_load 10 [all_outputs]
