name,figure,value
fmtrig,bench_cycles,20293
fmtrig,bench_throughput_msps,117.509
fmtrig,bench_trigger_latency_cycles,16
fmtrig,cell_area_um2,814461
fmtrig,core_area_um2,3.03045e+06
fmtrig,die_area_um2,3.11201e+06
fmtrig,excepted_endpoints,6558
fmtrig,exceptions,24
fmtrig,hold_slack_ns,0.070505
fmtrig,max_delays_ns,48.51
fmtrig,period_ns,8.51
fmtrig,power_mw,41.6052
fmtrig,setup_slack_ns,0.777895
fmtrig,synth_cells,32456
fmtrig,timed_endpoints,31485
fmtrig,wire_length_um,2.68378e+06
fmtrig_125,bench_cycles,20396
fmtrig_125,bench_throughput_msps,125
fmtrig_125,bench_trigger_latency_cycles,16
fmtrig_125,cell_area_um2,814461
fmtrig_125,core_area_um2,3.03045e+06
fmtrig_125,die_area_um2,3.11201e+06
fmtrig_125,excepted_endpoints,6558
fmtrig_125,exceptions,24
fmtrig_125,hold_slack_ns,0.070505
fmtrig_125,max_delays_ns,48
fmtrig_125,period_ns,8
fmtrig_125,power_mw,44.1098
fmtrig_125,setup_slack_ns,0.267896
fmtrig_125,synth_cells,32456
fmtrig_125,timed_endpoints,31485
fmtrig_125,wire_length_um,2.68378e+06
fmtrig_125_eco,bench_cycles,41259
fmtrig_125_eco,bench_throughput_msps,125
fmtrig_125_eco,bench_trigger_latency_cycles,16
fmtrig_125_eco,cell_area_um2,814461
fmtrig_125_eco,core_area_um2,3.03045e+06
fmtrig_125_eco,die_area_um2,3.11201e+06
fmtrig_125_eco,excepted_endpoints,6638
fmtrig_125_eco,exceptions,24
fmtrig_125_eco,hold_slack_ns,0.070635
fmtrig_125_eco,max_delays_ns,48
fmtrig_125_eco,period_ns,8
fmtrig_125_eco,power_mw,43.3083
fmtrig_125_eco,setup_slack_ns,0.265299
fmtrig_125_eco,synth_cells,31604
fmtrig_125_eco,timed_endpoints,31552
fmtrig_125_eco,wire_length_um,2.73692e+06
fmtrig_eco,bench_cycles,41057
fmtrig_eco,bench_throughput_msps,117.509
fmtrig_eco,bench_trigger_latency_cycles,16
fmtrig_eco,cell_area_um2,814461
fmtrig_eco,core_area_um2,3.03045e+06
fmtrig_eco,die_area_um2,3.11201e+06
fmtrig_eco,excepted_endpoints,6638
fmtrig_eco,exceptions,24
fmtrig_eco,hold_slack_ns,0.070635
fmtrig_eco,max_delays_ns,48.51
fmtrig_eco,period_ns,8.51
fmtrig_eco,power_mw,40.8412
fmtrig_eco,setup_slack_ns,0.775299
fmtrig_eco,synth_cells,31604
fmtrig_eco,timed_endpoints,31552
fmtrig_eco,wire_length_um,2.73692e+06
