name,figure,value
duc,bench_cycles,8000
duc,bench_samples_per_kcycle,1000
duc,bench_steady_end_ns,10907
duc,bench_steady_start_ns,3376
duc,cell_area_um2,14779.6
duc,core_area_um2,38198.2
duc,die_area_um2,39064.6
duc,excepted_endpoints,780
duc,exceptions,15
duc,hold_slack_ns,0.00723
duc,max_delays_ns,0.7
duc,period_ns,0.941176
duc,power_mw,69.5781
duc,setup_slack_ns,0.02838
duc,synth_cells,86674
duc,timed_endpoints,95081
duc,wire_length_um,609695
duc_t6,bench_cycles,8000
duc_t6,bench_samples_per_kcycle,1000
duc_t6,bench_steady_end_ns,10907
duc_t6,bench_steady_start_ns,3376
duc_t6,cell_area_um2,15514.9
duc_t6,core_area_um2,39366
duc_t6,die_area_um2,40245.5
duc_t6,excepted_endpoints,780
duc_t6,exceptions,15
duc_t6,hold_slack_ns,0.011143
duc_t6,max_delays_ns,0.7
duc_t6,period_ns,0.941176
duc_t6,power_mw,72.7557
duc_t6,setup_slack_ns,0.027128
duc_t6,synth_cells,91426
duc_t6,timed_endpoints,97067
duc_t6,wire_length_um,650831
