name,figure,value
fmtrig,bench_cycles,20293
fmtrig,bench_throughput_msps,117.509
fmtrig,bench_trigger_latency_cycles,16
fmtrig,cell_area_um2,787627
fmtrig,core_area_um2,3.03045e+06
fmtrig,die_area_um2,3.11201e+06
fmtrig,excepted_endpoints,6294
fmtrig,exceptions,24
fmtrig,hold_slack_ns,0.083772
fmtrig,max_delays_ns,48.51
fmtrig,period_ns,8.51
fmtrig,power_mw,63.4887
fmtrig,setup_slack_ns,0.224906
fmtrig,synth_cells,32143
fmtrig,timed_endpoints,30325
fmtrig,wire_length_um,2.41275e+06
