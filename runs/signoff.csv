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
mle_eco1,bench_lanes,3
mle_eco1,bench_step_cycles,49248
mle_eco1,cell_area_um2,16316.4
mle_eco1,core_area_um2,61859.8
mle_eco1,die_area_um2,61859.8
mle_eco1,excepted_endpoints,75
mle_eco1,exceptions,12
mle_eco1,hold_slack_ns,0.006713
mle_eco1,lane_cycles_per_step,147744
mle_eco1,max_delays_ns,2.127
mle_eco1,period_ns,0.709
mle_eco1,power_mw,145.199
mle_eco1,setup_slack_ns,0.028145
mle_eco1,synth_cells,90177
mle_eco1,timed_endpoints,92694
mle_eco1,wire_length_um,1.47297e+06
mle_eco2,bench_lanes,3
mle_eco2,bench_step_cycles,49248
mle_eco2,cell_area_um2,16452.6
mle_eco2,core_area_um2,61859.8
mle_eco2,die_area_um2,61859.8
mle_eco2,excepted_endpoints,75
mle_eco2,exceptions,12
mle_eco2,hold_slack_ns,0.006824
mle_eco2,lane_cycles_per_step,147744
mle_eco2,max_delays_ns,2.127
mle_eco2,period_ns,0.709
mle_eco2,power_mw,145.203
mle_eco2,setup_slack_ns,0.028145
mle_eco2,synth_cells,90115
mle_eco2,timed_endpoints,92694
mle_eco2,wire_length_um,1.47379e+06
mle_fast,bench_lanes,3
mle_fast,bench_step_cycles,49248
mle_fast,cell_area_um2,16300.5
mle_fast,core_area_um2,61859.8
mle_fast,die_area_um2,61859.8
mle_fast,excepted_endpoints,75
mle_fast,exceptions,12
mle_fast,hold_slack_ns,0.007137
mle_fast,lane_cycles_per_step,147744
mle_fast,max_delays_ns,1.998
mle_fast,period_ns,0.666
mle_fast,power_mw,152.692
mle_fast,setup_slack_ns,0.012213
mle_fast,synth_cells,89765
mle_fast,timed_endpoints,92644
mle_fast,wire_length_um,1.46567e+06
mle_spare,bench_lanes,3
mle_spare,bench_step_cycles,49248
mle_spare,cell_area_um2,16452.6
mle_spare,core_area_um2,61859.8
mle_spare,die_area_um2,61859.8
mle_spare,excepted_endpoints,75
mle_spare,exceptions,12
mle_spare,hold_slack_ns,0.006713
mle_spare,lane_cycles_per_step,147744
mle_spare,max_delays_ns,2.127
mle_spare,period_ns,0.709
mle_spare,power_mw,145.202
mle_spare,setup_slack_ns,0.028145
mle_spare,synth_cells,90177
mle_spare,timed_endpoints,92694
mle_spare,wire_length_um,1.47373e+06
