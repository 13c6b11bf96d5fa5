name,figure,value
imm,bench_cycles_per_iteration,216
imm,bench_lanes,64
imm,bench_pass_gap_cycles,1.3
imm,cell_area_um2,11082.1
imm,core_area_um2,55261.8
imm,cycles_per_iteration_at_64_lanes,216
imm,die_area_um2,57434.4
imm,excepted_endpoints,8
imm,exceptions,12
imm,hold_slack_ns,0.008015
imm,max_delays_ns,1
imm,period_ns,1
imm,power_mw,105.759
imm,setup_slack_ns,0.07239
imm,synth_cells,51884
imm,timed_endpoints,70778
imm,wire_length_um,735949
