name,figure,value
fmtrig,bench_cycles,20293
fmtrig,bench_throughput_msps,117.509
fmtrig,bench_trigger_latency_cycles,16
fmtrig,cell_area_um2,807671
fmtrig,core_area_um2,3.03045e+06
fmtrig,die_area_um2,3.11201e+06
fmtrig,excepted_endpoints,4788
fmtrig,exceptions,24
fmtrig,hold_slack_ns,0.093417
fmtrig,max_delays_ns,48.51
fmtrig,period_ns,8.51
fmtrig,power_mw,41.3462
fmtrig,setup_slack_ns,0.859029
fmtrig,synth_cells,31882
fmtrig,timed_endpoints,31527
fmtrig,wire_length_um,2.6615e+06
fmtrig_125,bench_cycles,20396
fmtrig_125,bench_throughput_msps,125
fmtrig_125,bench_trigger_latency_cycles,16
fmtrig_125,cell_area_um2,807671
fmtrig_125,core_area_um2,3.03045e+06
fmtrig_125,die_area_um2,3.11201e+06
fmtrig_125,excepted_endpoints,4788
fmtrig_125,exceptions,24
fmtrig_125,hold_slack_ns,0.093417
fmtrig_125,max_delays_ns,48
fmtrig_125,period_ns,8
fmtrig_125,power_mw,43.8362
fmtrig_125,setup_slack_ns,0.349029
fmtrig_125,synth_cells,31882
fmtrig_125,timed_endpoints,31527
fmtrig_125,wire_length_um,2.6615e+06
fmtrig_125_eco,bench_cycles,41259
fmtrig_125_eco,bench_throughput_msps,125
fmtrig_125_eco,bench_trigger_latency_cycles,16
fmtrig_125_eco,cell_area_um2,807671
fmtrig_125_eco,core_area_um2,3.03045e+06
fmtrig_125_eco,die_area_um2,3.11201e+06
fmtrig_125_eco,excepted_endpoints,4808
fmtrig_125_eco,exceptions,24
fmtrig_125_eco,hold_slack_ns,0.090587
fmtrig_125_eco,max_delays_ns,48
fmtrig_125_eco,period_ns,8
fmtrig_125_eco,power_mw,43.0168
fmtrig_125_eco,setup_slack_ns,0.34902
fmtrig_125_eco,synth_cells,31514
fmtrig_125_eco,timed_endpoints,31569
fmtrig_125_eco,wire_length_um,2.71661e+06
fmtrig_compact,bench_cycles,20293
fmtrig_compact,bench_throughput_msps,117.509
fmtrig_compact,bench_trigger_latency_cycles,16
fmtrig_compact,cell_area_um2,768854
fmtrig_compact,core_area_um2,2.75784e+06
fmtrig_compact,die_area_um2,2.83553e+06
fmtrig_compact,excepted_endpoints,5176
fmtrig_compact,exceptions,26
fmtrig_compact,hold_slack_ns,0.088991
fmtrig_compact,max_delays_ns,48.51
fmtrig_compact,multicycles,3
fmtrig_compact,period_ns,8.51
fmtrig_compact,power_mw,39.2183
fmtrig_compact,setup_slack_ns,0.803303
fmtrig_compact,synth_cells,31435
fmtrig_compact,timed_endpoints,29941
fmtrig_compact,wire_length_um,2.41001e+06
fmtrig_compact_125,bench_cycles,20396
fmtrig_compact_125,bench_throughput_msps,125
fmtrig_compact_125,bench_trigger_latency_cycles,16
fmtrig_compact_125,cell_area_um2,768854
fmtrig_compact_125,core_area_um2,2.75784e+06
fmtrig_compact_125,die_area_um2,2.83553e+06
fmtrig_compact_125,excepted_endpoints,5176
fmtrig_compact_125,exceptions,26
fmtrig_compact_125,hold_slack_ns,0.088991
fmtrig_compact_125,max_delays_ns,48
fmtrig_compact_125,multicycles,3
fmtrig_compact_125,period_ns,8
fmtrig_compact_125,power_mw,41.5715
fmtrig_compact_125,setup_slack_ns,0.293302
fmtrig_compact_125,synth_cells,31435
fmtrig_compact_125,timed_endpoints,29941
fmtrig_compact_125,wire_length_um,2.41001e+06
fmtrig_compact_125_eco,bench_cycles,41259
fmtrig_compact_125_eco,bench_throughput_msps,125
fmtrig_compact_125_eco,bench_trigger_latency_cycles,16
fmtrig_compact_125_eco,cell_area_um2,768854
fmtrig_compact_125_eco,core_area_um2,2.75784e+06
fmtrig_compact_125_eco,die_area_um2,2.83553e+06
fmtrig_compact_125_eco,excepted_endpoints,5196
fmtrig_compact_125_eco,exceptions,26
fmtrig_compact_125_eco,hold_slack_ns,0.087883
fmtrig_compact_125_eco,max_delays_ns,48
fmtrig_compact_125_eco,multicycles,3
fmtrig_compact_125_eco,period_ns,8
fmtrig_compact_125_eco,power_mw,40.5168
fmtrig_compact_125_eco,setup_slack_ns,0.291617
fmtrig_compact_125_eco,synth_cells,32132
fmtrig_compact_125_eco,timed_endpoints,29983
fmtrig_compact_125_eco,wire_length_um,2.48426e+06
fmtrig_compact_eco,bench_cycles,41057
fmtrig_compact_eco,bench_throughput_msps,117.509
fmtrig_compact_eco,bench_trigger_latency_cycles,16
fmtrig_compact_eco,cell_area_um2,768854
fmtrig_compact_eco,core_area_um2,2.75784e+06
fmtrig_compact_eco,die_area_um2,2.83553e+06
fmtrig_compact_eco,excepted_endpoints,5196
fmtrig_compact_eco,exceptions,26
fmtrig_compact_eco,hold_slack_ns,0.087883
fmtrig_compact_eco,max_delays_ns,48.51
fmtrig_compact_eco,multicycles,3
fmtrig_compact_eco,period_ns,8.51
fmtrig_compact_eco,power_mw,38.2132
fmtrig_compact_eco,setup_slack_ns,0.801617
fmtrig_compact_eco,synth_cells,32132
fmtrig_compact_eco,timed_endpoints,29983
fmtrig_compact_eco,wire_length_um,2.48426e+06
fmtrig_eco,bench_cycles,41057
fmtrig_eco,bench_throughput_msps,117.509
fmtrig_eco,bench_trigger_latency_cycles,16
fmtrig_eco,cell_area_um2,807671
fmtrig_eco,core_area_um2,3.03045e+06
fmtrig_eco,die_area_um2,3.11201e+06
fmtrig_eco,excepted_endpoints,4808
fmtrig_eco,exceptions,24
fmtrig_eco,hold_slack_ns,0.090587
fmtrig_eco,max_delays_ns,48.51
fmtrig_eco,period_ns,8.51
fmtrig_eco,power_mw,40.5654
fmtrig_eco,setup_slack_ns,0.859021
fmtrig_eco,synth_cells,31514
fmtrig_eco,timed_endpoints,31569
fmtrig_eco,wire_length_um,2.71661e+06
