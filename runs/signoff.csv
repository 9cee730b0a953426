name,figure,value
wagtail,bench_combine_latency_cycles,285
wagtail,bench_cycles,49532
wagtail,bench_input_rate_permille,1000
wagtail,bench_lag_latency_cycles,73
wagtail,bench_output_rate_permille,1000
wagtail,cell_area_um2,918890
wagtail,core_area_um2,2.87358e+06
wagtail,die_area_um2,3.08677e+06
wagtail,excepted_endpoints,9636
wagtail,exceptions,8
wagtail,hold_slack_ns,0.046922
wagtail,max_delays_ns,8.333
wagtail,period_ns,8.333
wagtail,power_mw,69.6
wagtail,setup_slack_ns,0.038541
wagtail,synth_cells,95037
wagtail,timed_endpoints,38390
wagtail,wire_length_um,2.94448e+06
