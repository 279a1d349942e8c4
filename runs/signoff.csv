name,figure,value
fre_slice,bench_latency_cycles,30
fre_slice,bench_slice_mpps,1227.1
fre_slice,cell_area_um2,8488.83
fre_slice,core_area_um2,29235.6
fre_slice,die_area_um2,29235.6
fre_slice,excepted_endpoints,24780
fre_slice,exceptions,4
fre_slice,hold_slack_ns,0.006294
fre_slice,max_delays_ns,5
fre_slice,period_ns,0.741
fre_slice,power_mw,107.104
fre_slice,setup_slack_ns,0.022389
fre_slice,synth_cells,41801
fre_slice,timed_endpoints,64270
fre_slice,wire_length_um,376624
fre_top,bench_latency_cycles,30
fre_top,bench_slice_mpps,1227.1
fre_top,cell_area_um2,3883.75
fre_top,core_area_um2,155986
fre_top,die_area_um2,155986
fre_top,excepted_endpoints,19728
fre_top,exceptions,11
fre_top,hold_slack_ns,0.006721
fre_top,max_delays_ns,5.741
fre_top,period_ns,0.741
fre_top,power_mw,439.802
fre_top,setup_slack_ns,0.034979
fre_top,synth_cells,16851
fre_top,timed_endpoints,31922
fre_top,wire_length_um,284991
