# The case constraints with its raw reset declared false, which hides the reset path from the timer
source tests/cases/reset_timing_case.sdc
set_false_path -from [get_ports rst_n]
