name,figure,value
fmtrig,bench_cycles,20293
fmtrig,bench_throughput_msps,117.509
fmtrig,bench_trigger_latency_cycles,16
fmtrig,cell_area_um2,803870
fmtrig,core_area_um2,3.03045e+06
fmtrig,die_area_um2,3.11201e+06
fmtrig,excepted_endpoints,6430
fmtrig,exceptions,24
fmtrig,hold_slack_ns,0.087762
fmtrig,max_delays_ns,48.51
fmtrig,period_ns,8.51
fmtrig,power_mw,42.2798
fmtrig,setup_slack_ns,0.225251
fmtrig,synth_cells,32237
fmtrig,timed_endpoints,31053
fmtrig,wire_length_um,2.62549e+06
fmtrig_eco,bench_cycles,41057
fmtrig_eco,bench_throughput_msps,117.509
fmtrig_eco,bench_trigger_latency_cycles,16
fmtrig_eco,cell_area_um2,803870
fmtrig_eco,core_area_um2,3.03045e+06
fmtrig_eco,die_area_um2,3.11201e+06
fmtrig_eco,excepted_endpoints,6510
fmtrig_eco,exceptions,24
fmtrig_eco,hold_slack_ns,0.086646
fmtrig_eco,max_delays_ns,48.51
fmtrig_eco,period_ns,8.51
fmtrig_eco,power_mw,41.4921
fmtrig_eco,setup_slack_ns,0.226623
fmtrig_eco,synth_cells,32184
fmtrig_eco,timed_endpoints,31120
fmtrig_eco,wire_length_um,2.65381e+06
