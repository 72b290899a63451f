name,figure,value
prach_engine,bench_lanes,4
prach_engine,bench_profile_cycles,64
prach_engine,cell_area_um2,9632.57
prach_engine,core_area_um2,37388.3
prach_engine,die_area_um2,39101.5
prach_engine,die_aspect,1.39175
prach_engine,excepted_endpoints,223
prach_engine,exceptions,17
prach_engine,hold_slack_ns,0.001499
prach_engine,max_delays_ns,1
prach_engine,period_ns,1
prach_engine,power_mw,84.9114
prach_engine,profile_cycles_x_lanes,256
prach_engine,setup_slack_ns,0.025646
prach_engine,synth_cells,60955
prach_engine,timed_endpoints,45465
prach_engine,wire_length_um,474371
prach_engine_eco,bench_lanes,4
prach_engine_eco,bench_profile_cycles,64
prach_engine_eco,cell_area_um2,9667.23
prach_engine_eco,core_area_um2,37388.3
prach_engine_eco,die_area_um2,39101.5
prach_engine_eco,die_aspect,1.39175
prach_engine_eco,excepted_endpoints,223
prach_engine_eco,exceptions,17
prach_engine_eco,hold_slack_ns,0.001505
prach_engine_eco,max_delays_ns,1
prach_engine_eco,period_ns,1
prach_engine_eco,power_mw,84.9219
prach_engine_eco,profile_cycles_x_lanes,256
prach_engine_eco,setup_slack_ns,0.019945
prach_engine_eco,synth_cells,61321
prach_engine_eco,timed_endpoints,45537
prach_engine_eco,wire_length_um,479976
