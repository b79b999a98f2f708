name,figure,value
shadow_slice,bench_cycles,27422
shadow_slice,bench_events_per_kcycle,4000
shadow_slice,bench_events_per_kcycle_uniform,3706
shadow_slice,bench_one_slice_per_kcycle,1000
shadow_slice,bench_trigger_latency_cycles,8
shadow_slice,bench_two_slices_per_kcycle,1827
shadow_slice,cell_area_um2,2709.53
shadow_slice,core_area_um2,6027.96
shadow_slice,die_area_um2,6368.54
shadow_slice,excepted_endpoints,10702
shadow_slice,exceptions,15
shadow_slice,hold_slack_ns,0.003162
shadow_slice,max_delays_ns,11.111
shadow_slice,period_ns,1.111
shadow_slice,power_mw,24.0119
shadow_slice,setup_slack_ns,0.028688
shadow_slice,synth_cells,15173
shadow_slice,timed_endpoints,16971
shadow_slice,wire_length_um,102953
shadow_slice_eco,bench_cycles,27422
shadow_slice_eco,bench_events_per_kcycle,4000
shadow_slice_eco,bench_events_per_kcycle_uniform,3706
shadow_slice_eco,bench_one_slice_per_kcycle,1000
shadow_slice_eco,bench_trigger_latency_cycles,8
shadow_slice_eco,bench_two_slices_per_kcycle,1827
shadow_slice_eco,cell_area_um2,2709.53
shadow_slice_eco,core_area_um2,6027.96
shadow_slice_eco,die_area_um2,6368.54
shadow_slice_eco,excepted_endpoints,10702
shadow_slice_eco,exceptions,15
shadow_slice_eco,hold_slack_ns,0.003162
shadow_slice_eco,max_delays_ns,11.111
shadow_slice_eco,period_ns,1.111
shadow_slice_eco,power_mw,24.0119
shadow_slice_eco,setup_slack_ns,0.028688
shadow_slice_eco,synth_cells,15173
shadow_slice_eco,timed_endpoints,16971
shadow_slice_eco,wire_length_um,102953
stress_engine,bench_cycles,26568
stress_engine,bench_events_per_kcycle,4000
stress_engine,bench_events_per_kcycle_uniform,3694
stress_engine,bench_one_slice_per_kcycle,1000
stress_engine,bench_trigger_latency_cycles,8
stress_engine,bench_two_slices_per_kcycle,1861
stress_engine,cell_area_um2,5039.49
stress_engine,core_area_um2,100947
stress_engine,die_area_um2,102966
stress_engine,excepted_endpoints,3304
stress_engine,exceptions,10
stress_engine,hold_slack_ns,-0.043
stress_engine,max_delays_ns,11.111
stress_engine,period_ns,1.111
stress_engine,setup_slack_ns,-0.194677
stress_engine,synth_cells,24031
stress_engine,timed_endpoints,24992
stress_engine,wire_length_um,601433
