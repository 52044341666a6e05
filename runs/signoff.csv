name,figure,value
mle,bench_lanes,3
mle,bench_step_cycles,49248
mle,cell_area_um2,16313.6
mle,core_area_um2,61859.8
mle,die_area_um2,61859.8
mle,excepted_endpoints,75
mle,exceptions,12
mle,hold_slack_ns,0.007692
mle,lane_cycles_per_step,147744
mle,max_delays_ns,2.127
mle,period_ns,0.709
mle,power_mw,145.189
mle,setup_slack_ns,0.028145
mle,synth_cells,89930
mle,timed_endpoints,92678
mle,wire_length_um,1.47231e+06
