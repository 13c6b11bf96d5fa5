name,figure,value
imm,bench_cycles_per_iteration,216
imm,bench_lanes,64
imm,bench_pass_gap_cycles,1.3
imm,cell_area_um2,11082.7
imm,core_area_um2,55261.8
imm,cycles_per_iteration_at_64_lanes,216
imm,die_area_um2,57434.4
imm,excepted_endpoints,8
imm,exceptions,11
imm,hold_slack_ns,0.008015
imm,max_delays_ns,1
imm,period_ns,1
imm,power_mw,105.759
imm,setup_slack_ns,0.07239
imm,synth_cells,51884
imm,timed_endpoints,87410
imm,wire_length_um,735963
imm_1g1,bench_cycles_per_iteration,216
imm_1g1,bench_lanes,64
imm_1g1,bench_pass_gap_cycles,1.3
imm_1g1,cell_area_um2,11085.5
imm_1g1,core_area_um2,52459.7
imm_1g1,cycles_per_iteration_at_64_lanes,216
imm_1g1,die_area_um2,54559.4
imm_1g1,excepted_endpoints,8
imm_1g1,exceptions,11
imm_1g1,hold_slack_ns,0.007252
imm_1g1,max_delays_ns,1.909
imm_1g1,period_ns,0.909
imm_1g1,power_mw,116.305
imm_1g1,setup_slack_ns,0.014482
imm_1g1,synth_cells,51923
imm_1g1,timed_endpoints,87420
imm_1g1,wire_length_um,736805
imm_metal_eco1,bench_cycles_per_iteration,216
imm_metal_eco1,bench_lanes,64
imm_metal_eco1,bench_pass_gap_cycles,1.3
imm_metal_eco1,cell_area_um2,11258.2
imm_metal_eco1,core_area_um2,52459.7
imm_metal_eco1,cycles_per_iteration_at_64_lanes,216
imm_metal_eco1,die_area_um2,54559.4
imm_metal_eco1,excepted_endpoints,8
imm_metal_eco1,exceptions,11
imm_metal_eco1,hold_slack_ns,0.007251
imm_metal_eco1,max_delays_ns,1.909
imm_metal_eco1,period_ns,0.909
imm_metal_eco1,power_mw,116.311
imm_metal_eco1,setup_slack_ns,0.013355
imm_metal_eco1,synth_cells,51917
imm_metal_eco1,timed_endpoints,87420
imm_metal_eco1,wire_length_um,739397
imm_metal_eco2,bench_cycles_per_iteration,216
imm_metal_eco2,bench_lanes,64
imm_metal_eco2,bench_pass_gap_cycles,1.3
imm_metal_eco2,cell_area_um2,11258.2
imm_metal_eco2,core_area_um2,52459.7
imm_metal_eco2,cycles_per_iteration_at_64_lanes,216
imm_metal_eco2,die_area_um2,54559.4
imm_metal_eco2,excepted_endpoints,8
imm_metal_eco2,exceptions,11
imm_metal_eco2,hold_slack_ns,0.007251
imm_metal_eco2,max_delays_ns,1.909
imm_metal_eco2,period_ns,0.909
imm_metal_eco2,power_mw,116.312
imm_metal_eco2,setup_slack_ns,0.01335
imm_metal_eco2,synth_cells,51963
imm_metal_eco2,timed_endpoints,87420
imm_metal_eco2,wire_length_um,739819
imm_shrink,bench_cycles_per_iteration,216
imm_shrink,bench_lanes,64
imm_shrink,bench_pass_gap_cycles,1.3
imm_shrink,cell_area_um2,11082.7
imm_shrink,core_area_um2,52459.7
imm_shrink,cycles_per_iteration_at_64_lanes,216
imm_shrink,die_area_um2,54559.4
imm_shrink,excepted_endpoints,8
imm_shrink,exceptions,11
imm_shrink,hold_slack_ns,0.008015
imm_shrink,max_delays_ns,1
imm_shrink,period_ns,1
imm_shrink,power_mw,105.759
imm_shrink,setup_slack_ns,0.07239
imm_shrink,synth_cells,51884
imm_shrink,timed_endpoints,87410
imm_shrink,wire_length_um,735896
imm_shrink_eco1,bench_cycles_per_iteration,216
imm_shrink_eco1,bench_lanes,64
imm_shrink_eco1,bench_pass_gap_cycles,1.3
imm_shrink_eco1,cell_area_um2,11084.1
imm_shrink_eco1,core_area_um2,52459.7
imm_shrink_eco1,cycles_per_iteration_at_64_lanes,216
imm_shrink_eco1,die_area_um2,54559.4
imm_shrink_eco1,excepted_endpoints,8
imm_shrink_eco1,exceptions,11
imm_shrink_eco1,hold_slack_ns,0.008054
imm_shrink_eco1,max_delays_ns,1
imm_shrink_eco1,period_ns,1
imm_shrink_eco1,power_mw,105.768
imm_shrink_eco1,setup_slack_ns,0.054515
imm_shrink_eco1,synth_cells,51923
imm_shrink_eco1,timed_endpoints,87420
imm_shrink_eco1,wire_length_um,736775
imm_spare,bench_cycles_per_iteration,216
imm_spare,bench_lanes,64
imm_spare,bench_pass_gap_cycles,1.3
imm_spare,cell_area_um2,11258.2
imm_spare,core_area_um2,52459.7
imm_spare,cycles_per_iteration_at_64_lanes,216
imm_spare,die_area_um2,54559.4
imm_spare,excepted_endpoints,8
imm_spare,exceptions,11
imm_spare,hold_slack_ns,0.007252
imm_spare,max_delays_ns,1.909
imm_spare,period_ns,0.909
imm_spare,power_mw,116.307
imm_spare,setup_slack_ns,0.014481
imm_spare,synth_cells,51923
imm_spare,timed_endpoints,87420
imm_spare,wire_length_um,737515
