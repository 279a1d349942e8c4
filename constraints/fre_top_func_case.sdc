# Top, functional mode as signed off: the test pins at their system values
source constraints/fre_top_func.sdc

# The flow leaves test_mode free so that the reset bypass is timed too; in the system it is tied low
set_case_analysis 0 [get_ports test_mode]
