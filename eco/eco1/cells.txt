# ECO 1 cells: the spare cells that ECO 1 takes from release 1.1's top, and the pins of the top's
# own cells that move to them. Read by flow/eco1/patch.tcl, which makes these connections, and by
# scripts/check_spares.py, which checks these spares as used and every other spare as a spare.
#
# Columns: instance, group (- for a cell of release 1.1's netlist), the term of the RTL that the
# output carries (for a flop, its register in the RTL hierarchy), then each pin that changes as
# PIN=NET. A net named eco1_* is new. The other nets
# are release 1.1's, named by synthesis:
#   _05913_  control_check, inverted (its flop's QN)
#   _07128_  refused
#   net2134  refused, inverted
#   _06045_  error_second, inverted (its flop's QN)
#   _07751_  rst_n of the slave, inverted
#   net2320, net2321, net2322  hwdata[12], hwdata[8], hwdata[9] after their input buffers
#   _07125_  hwdata[10] and hwdata[11] both low
#   _07131_  hwdata[11] and not hwdata[12], or control_check low
# A used spare flop keeps its CLK, SE and SI, and its QN net goes on driving the next flop's scan
# input in the hclk chain, so only its D is listed. Inputs of a used spare that are not listed
# stay on the group's tie-low net.
#
# instance              group  term                 pins
spare_g01_nor2          g01    wait_cycle           A=_05913_ B=_07128_ Y=eco1_wait_cycle
spare_g01_select        g01    control_wait_d       A1=eco1_reset_n A2=eco1_wait_cycle Y=eco1_control_wait_d
spare_g01_flop_h        g01    u_ahb.u_regs.control_wait  D=eco1_control_wait_d
spare_g01_inv_large     g01    shift_10_11          A=_07125_ Y=eco1_shift_10_11
spare_g01_aoi21         g01    shift_upper_ok       A1=net2322 A2=net2321 B=eco1_shift_10_11 Y=eco1_shift_upper_ok
spare_g00_aoi21         g00    control_illegal      A1=net2320 A2=eco1_shift_upper_ok B=_07131_ Y=eco1_control_illegal
spare_g00_inv_small     g00    reset_n              A=_07751_ Y=eco1_reset_n
spare_g00_select        g00    control_bad_d        A1=eco1_reset_n A2=eco1_control_illegal Y=eco1_control_bad_d
spare_g00_flop_h        g00    u_ahb.u_regs.control_bad  D=eco1_control_bad_d
spare_g01_oai21         g01    error_now            A1=spare_g01_flop_h_scan A2=spare_g00_flop_h_scan B=net2134 Y=eco1_error_now
spare_g01_inv_small     g01    error_now_n          A=eco1_error_now Y=eco1_error_now_n
spare_g00_nor2          g00    hreadyout            A=eco1_error_now B=eco1_wait_cycle Y=eco1_hreadyout
spare_g01_nand2         g01    hresp                A=eco1_error_now_n B=_06045_ Y=eco1_hresp
spare_g00_nand2         g00    error_second_d_n     A=eco1_reset_n B=eco1_error_now Y=eco1_error_second_d_n
spare_g00_inv_large     g00    error_second_d       A=eco1_error_second_d_n Y=eco1_error_second_d
output2493              -      hreadyout            A=eco1_hreadyout
output2494              -      hresp                A=eco1_hresp
u_ahb.u_regs.error_second$_SDFF_PP0_  -  u_ahb.u_regs.error_second  D=eco1_error_second_d
