name,figure,value
bgs_slice,bench_iteration_cycles,6193
bgs_slice,bench_slice_cycles,4116
bgs_slice,bench_slice_pixels,4096
bgs_slice,bench_solve_end_ns,27738.5
bgs_slice,bench_solve_start_ns,2966.5
bgs_slice,cell_area_um2,2784.17
bgs_slice,core_area_um2,14234
bgs_slice,die_area_um2,14234
bgs_slice,excepted_endpoints,0
bgs_slice,exceptions,2
bgs_slice,hold_slack_ns,0.011582
bgs_slice,period_ns,1
bgs_slice,power_mw,26.6058
bgs_slice,setup_slack_ns,0.037737
bgs_slice,synth_cells,15832
bgs_slice,timed_endpoints,13722
bgs_slice,wire_length_um,127918
