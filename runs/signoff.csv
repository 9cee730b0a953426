name,figure,value
wagtail,bench_combine_latency_cycles,285
wagtail,bench_cycles,49532
wagtail,bench_input_rate_permille,1000
wagtail,bench_lag_latency_cycles,73
wagtail,bench_output_rate_permille,1000
wagtail,cell_area_um2,933570
wagtail,core_area_um2,2.75229e+06
wagtail,die_area_um2,2.96104e+06
wagtail,excepted_endpoints,9632
wagtail,exceptions,8
wagtail,hold_slack_ns,0.072714
wagtail,max_delays_ns,8.333
wagtail,period_ns,8.333
wagtail,power_mw,69.0609
wagtail,setup_slack_ns,0.108566
wagtail,synth_cells,95614
wagtail,timed_endpoints,38393
wagtail,wire_length_um,2.97494e+06
wagtail_eco,bench_combine_latency_cycles,285
wagtail_eco,bench_cycles,49532
wagtail_eco,bench_input_rate_permille,1000
wagtail_eco,bench_lag_latency_cycles,73
wagtail_eco,bench_output_rate_permille,1000
wagtail_eco,cell_area_um2,928742
wagtail_eco,core_area_um2,2.75229e+06
wagtail_eco,die_area_um2,2.96104e+06
wagtail_eco,excepted_endpoints,9628
wagtail_eco,exceptions,8
wagtail_eco,hold_slack_ns,0.050368
wagtail_eco,max_delays_ns,8.333
wagtail_eco,period_ns,8.333
wagtail_eco,power_mw,69.0954
wagtail_eco,setup_slack_ns,0.171854
wagtail_eco,synth_cells,96249
wagtail_eco,timed_endpoints,38386
wagtail_eco,wire_length_um,3.01912e+06
wagtail_shrink,bench_combine_latency_cycles,285
wagtail_shrink,bench_cycles,49532
wagtail_shrink,bench_input_rate_permille,1000
wagtail_shrink,bench_lag_latency_cycles,73
wagtail_shrink,bench_output_rate_permille,1000
wagtail_shrink,cell_area_um2,932144
wagtail_shrink,core_area_um2,2.5049e+06
wagtail_shrink,die_area_um2,2.70632e+06
wagtail_shrink,excepted_endpoints,9638
wagtail_shrink,exceptions,8
wagtail_shrink,hold_slack_ns,0.052508
wagtail_shrink,max_delays_ns,8.333
wagtail_shrink,period_ns,8.333
wagtail_shrink,power_mw,69.1945
wagtail_shrink,setup_slack_ns,0.136037
wagtail_shrink,synth_cells,95614
wagtail_shrink,timed_endpoints,38396
wagtail_shrink,wire_length_um,2.86122e+06
wagtail_shrink_eco,bench_combine_latency_cycles,285
wagtail_shrink_eco,bench_cycles,49532
wagtail_shrink_eco,bench_input_rate_permille,1000
wagtail_shrink_eco,bench_lag_latency_cycles,73
wagtail_shrink_eco,bench_output_rate_permille,1000
wagtail_shrink_eco,cell_area_um2,926402
wagtail_shrink_eco,core_area_um2,2.5049e+06
wagtail_shrink_eco,die_area_um2,2.70632e+06
wagtail_shrink_eco,excepted_endpoints,9642
wagtail_shrink_eco,exceptions,8
wagtail_shrink_eco,hold_slack_ns,0.045459
wagtail_shrink_eco,max_delays_ns,8.333
wagtail_shrink_eco,period_ns,8.333
wagtail_shrink_eco,power_mw,69.0067
wagtail_shrink_eco,setup_slack_ns,0.013142
wagtail_shrink_eco,synth_cells,96249
wagtail_shrink_eco,timed_endpoints,38393
wagtail_shrink_eco,wire_length_um,2.87143e+06
