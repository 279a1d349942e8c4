# Slice timing views for the top: no driving cell, so clock arcs stay clean of it
set clk_period 741
source constraints/fre_slice.sdc
set_load 6 [all_outputs]
