name,figure,value
fre_slice,bench_latency_cycles,30
fre_slice,bench_slice_mpps,1227.1
fre_slice,cell_area_um2,8595.7
fre_slice,core_area_um2,29235.6
fre_slice,die_area_um2,29235.6
fre_slice,excepted_endpoints,25100
fre_slice,exceptions,4
fre_slice,hold_slack_ns,0.008334
fre_slice,max_delays_ns,5
fre_slice,period_ns,0.741
fre_slice,power_mw,107.206
fre_slice,setup_slack_ns,0.019993
fre_slice,synth_cells,41683
fre_slice,timed_endpoints,64834
fre_slice,wire_length_um,377124
fre_top,bench_latency_cycles,30
fre_top,bench_slice_mpps,1227.1
fre_top,cell_area_um2,4351.39
fre_top,core_area_um2,155986
fre_top,die_area_um2,155986
fre_top,excepted_endpoints,16788
fre_top,exceptions,12
fre_top,hold_slack_ns,0.009276
fre_top,max_delays_ns,7.741
fre_top,period_ns,0.741
fre_top,power_mw,441.669
fre_top,setup_slack_ns,0.029473
fre_top,synth_cells,18600
fre_top,timed_endpoints,34218
fre_top,wire_length_um,302836
fre_top_eco1,bench_latency_cycles,30
fre_top_eco1,bench_slice_mpps,1227.1
fre_top_eco1,cell_area_um2,3975.48
fre_top_eco1,core_area_um2,155986
fre_top_eco1,die_area_um2,155986
fre_top_eco1,excepted_endpoints,19822
fre_top_eco1,exceptions,11
fre_top_eco1,hold_slack_ns,0.01029
fre_top_eco1,max_delays_ns,5.741
fre_top_eco1,period_ns,0.741
fre_top_eco1,power_mw,439.382
fre_top_eco1,setup_slack_ns,0.012055
fre_top_eco1,synth_cells,16714
fre_top_eco1,timed_endpoints,32059
fre_top_eco1,wire_length_um,288092
