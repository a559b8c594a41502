name,figure,value
duc,bench_cycles,8000
duc,bench_samples_per_kcycle,1000
duc,bench_steady_end_ns,10907
duc,bench_steady_start_ns,3376
duc,cell_area_um2,14773.3
duc,core_area_um2,38198.2
duc,die_area_um2,39064.6
duc,excepted_endpoints,780
duc,exceptions,15
duc,hold_slack_ns,0.007226
duc,max_delays_ns,0.7
duc,period_ns,0.941176
duc,power_mw,69.5521
duc,setup_slack_ns,0.028475
duc,synth_cells,86442
duc,timed_endpoints,95081
duc,wire_length_um,608163
