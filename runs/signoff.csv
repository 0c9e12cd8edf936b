name,figure,value
rim_channel,bench_cycles_per_sample,2
rim_channel,bench_steady_from_ns,22613.9
rim_channel,bench_steady_to_ns,63572.1
rim_channel,cell_area_um2,380509
rim_channel,core_area_um2,1.70088e+06
rim_channel,die_area_um2,2.03482e+06
rim_channel,excepted_endpoints,0
rim_channel,exceptions,4
rim_channel,hold_slack_ns,0.047214
rim_channel,period_ns,8.695
rim_channel,power_mw,23.8117
rim_channel,setup_slack_ns,0.219821
rim_channel,synth_cells,17576
rim_channel,timed_endpoints,24585
rim_channel,wire_length_um,1.23809e+06
rim_channel_125,bench_cycles_per_sample,2
rim_channel_125,bench_steady_from_ns,21828
rim_channel_125,bench_steady_to_ns,62788
rim_channel_125,cell_area_um2,380509
rim_channel_125,core_area_um2,1.70088e+06
rim_channel_125,die_area_um2,2.03482e+06
rim_channel_125,excepted_endpoints,0
rim_channel_125,exceptions,4
rim_channel_125,hold_slack_ns,0.047214
rim_channel_125,period_ns,8
rim_channel_125,power_mw,24.0579
rim_channel_125,setup_slack_ns,0.032322
rim_channel_125,synth_cells,17576
rim_channel_125,timed_endpoints,24585
rim_channel_125,wire_length_um,1.23809e+06
rim_top,bench_cycles_per_sample,2
rim_top,bench_steady_from_ns,22613.9
rim_top,bench_steady_to_ns,63572.1
rim_top,cell_area_um2,234716
rim_top,core_area_um2,1.57734e+06
rim_top,die_area_um2,1.50617e+07
rim_top,excepted_endpoints,834
rim_top,exceptions,8
rim_top,hold_slack_ns,0.092485
rim_top,max_delays_ns,68.695
rim_top,period_ns,8.695
rim_top,power_mw,102.034
rim_top,setup_slack_ns,1.93034
rim_top,synth_cells,5407
rim_top,timed_endpoints,20952
rim_top,wire_length_um,1.09828e+06
rim_top_125,bench_cycles_per_sample,2
rim_top_125,bench_steady_from_ns,21828
rim_top_125,bench_steady_to_ns,62788
rim_top_125,cell_area_um2,234716
rim_top_125,core_area_um2,1.57734e+06
rim_top_125,die_area_um2,1.50617e+07
rim_top_125,excepted_endpoints,834
rim_top_125,exceptions,8
rim_top_125,hold_slack_ns,0.092485
rim_top_125,max_delays_ns,68
rim_top_125,period_ns,8
rim_top_125,power_mw,103.162
rim_top_125,setup_slack_ns,1.2851
rim_top_125,synth_cells,5407
rim_top_125,timed_endpoints,20952
rim_top_125,wire_length_um,1.09828e+06
rim_top_eco,bench_cycles_per_sample,2
rim_top_eco,bench_steady_from_ns,22613.9
rim_top_eco,bench_steady_to_ns,63572.1
rim_top_eco,cell_area_um2,235916
rim_top_eco,core_area_um2,1.57734e+06
rim_top_eco,die_area_um2,1.50617e+07
rim_top_eco,excepted_endpoints,828
rim_top_eco,exceptions,8
rim_top_eco,hold_slack_ns,0.093487
rim_top_eco,max_delays_ns,68.695
rim_top_eco,period_ns,8.695
rim_top_eco,power_mw,105.779
rim_top_eco,setup_slack_ns,1.01858
rim_top_eco,synth_cells,5409
rim_top_eco,timed_endpoints,20887
rim_top_eco,wire_length_um,1.09771e+06
