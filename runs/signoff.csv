name,figure,value
duc,bench_cycles,8000
duc,bench_samples_per_kcycle,1000
duc,bench_steady_end_ns,10907
duc,bench_steady_start_ns,3376
duc,cell_area_um2,15632.6
duc,core_area_um2,38198.2
duc,die_area_um2,39064.6
duc,excepted_endpoints,780
duc,exceptions,16
duc,hold_slack_ns,0.008681
duc,max_delays_ns,0.7
duc,period_ns,0.941176
duc,power_mw,60.0688
duc,setup_slack_ns,0.029032
duc,synth_cells,86227
duc,timed_endpoints,76394
duc,wire_length_um,603826
