# Slice, functional mode
set clk_period 741
source constraints/fre_slice.sdc
source constraints/fre_slice_drive.sdc
