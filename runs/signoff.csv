name,figure,value
bgs_slice,bench_iteration_cycles,6193
bgs_slice,bench_slice_cycles,4116
bgs_slice,bench_slice_pixels,4096
bgs_slice,bench_solve_end_ns,27738.5
bgs_slice,bench_solve_start_ns,2966.5
bgs_slice,cell_area_um2,2783.72
bgs_slice,core_area_um2,14234
bgs_slice,die_area_um2,14234
bgs_slice,excepted_endpoints,0
bgs_slice,exceptions,2
bgs_slice,hold_slack_ns,0.01645
bgs_slice,period_ns,1
bgs_slice,power_mw,26.6385
bgs_slice,setup_slack_ns,0.039258
bgs_slice,synth_cells,15832
bgs_slice,timed_endpoints,13722
bgs_slice,wire_length_um,127738
bgs_slice_1100,bench_iteration_cycles,6193
bgs_slice_1100,bench_slice_cycles,4116
bgs_slice_1100,bench_slice_pixels,4096
bgs_slice_1100,bench_solve_end_ns,25298.5
bgs_slice_1100,bench_solve_start_ns,2755.93
bgs_slice_1100,cell_area_um2,2831.06
bgs_slice_1100,core_area_um2,14234
bgs_slice_1100,die_area_um2,14234
bgs_slice_1100,excepted_endpoints,0
bgs_slice_1100,exceptions,2
bgs_slice_1100,hold_slack_ns,0.015476
bgs_slice_1100,period_ns,0.909
bgs_slice_1100,power_mw,29.5655
bgs_slice_1100,setup_slack_ns,0.029748
bgs_slice_1100,synth_cells,16184
bgs_slice_1100,timed_endpoints,13722
bgs_slice_1100,wire_length_um,130336
bgs_slice_1100_repair,bench_iteration_cycles,6193
bgs_slice_1100_repair,bench_slice_cycles,4116
bgs_slice_1100_repair,bench_slice_pixels,4096
bgs_slice_1100_repair,bench_solve_end_ns,25299.4
bgs_slice_1100_repair,bench_solve_start_ns,2756.84
bgs_slice_1100_repair,bench_splat_cycles,2730
bgs_slice_1100_repair,bench_splat_cycles_per_match,1.82
bgs_slice_1100_repair,cell_area_um2,2844.54
bgs_slice_1100_repair,core_area_um2,14234
bgs_slice_1100_repair,die_area_um2,14234
bgs_slice_1100_repair,excepted_endpoints,0
bgs_slice_1100_repair,exceptions,2
bgs_slice_1100_repair,hold_slack_ns,0.01455
bgs_slice_1100_repair,period_ns,0.909
bgs_slice_1100_repair,power_mw,29.4924
bgs_slice_1100_repair,setup_slack_ns,0.032464
bgs_slice_1100_repair,synth_cells,15796
bgs_slice_1100_repair,timed_endpoints,14026
bgs_slice_1100_repair,wire_length_um,127331
bgs_slice_eco,bench_iteration_cycles,6193
bgs_slice_eco,bench_slice_cycles,4116
bgs_slice_eco,bench_slice_pixels,4096
bgs_slice_eco,bench_solve_end_ns,27738.5
bgs_slice_eco,bench_solve_start_ns,2966.5
bgs_slice_eco,cell_area_um2,2786.24
bgs_slice_eco,core_area_um2,14234
bgs_slice_eco,die_area_um2,14234
bgs_slice_eco,excepted_endpoints,0
bgs_slice_eco,exceptions,2
bgs_slice_eco,hold_slack_ns,0.01645
bgs_slice_eco,period_ns,1
bgs_slice_eco,power_mw,26.7956
bgs_slice_eco,setup_slack_ns,0.039258
bgs_slice_eco,synth_cells,15423
bgs_slice_eco,timed_endpoints,13722
bgs_slice_eco,wire_length_um,127917
bgs_slice_repair,bench_iteration_cycles,6193
bgs_slice_repair,bench_slice_cycles,4116
bgs_slice_repair,bench_slice_pixels,4096
bgs_slice_repair,bench_solve_end_ns,27739.5
bgs_slice_repair,bench_solve_start_ns,2967.5
bgs_slice_repair,bench_splat_cycles,2486
bgs_slice_repair,bench_splat_cycles_per_match,1.657
bgs_slice_repair,cell_area_um2,2795.37
bgs_slice_repair,core_area_um2,14234
bgs_slice_repair,die_area_um2,14234
bgs_slice_repair,excepted_endpoints,0
bgs_slice_repair,exceptions,2
bgs_slice_repair,hold_slack_ns,0.014891
bgs_slice_repair,period_ns,1
bgs_slice_repair,power_mw,26.8767
bgs_slice_repair,setup_slack_ns,0.046655
bgs_slice_repair,synth_cells,15690
bgs_slice_repair,timed_endpoints,14026
bgs_slice_repair,wire_length_um,128916
kaunas_bgs,bench_iteration_cycles,6193
kaunas_bgs,bench_slice_cycles,4116
kaunas_bgs,bench_slice_pixels,4096
kaunas_bgs,bench_solve_end_ns,27738.5
kaunas_bgs,bench_solve_start_ns,2966.5
kaunas_bgs,cell_area_um2,5599.39
kaunas_bgs,core_area_um2,161925
kaunas_bgs,die_area_um2,163800
kaunas_bgs,excepted_endpoints,1698
kaunas_bgs,exceptions,10
kaunas_bgs,hold_slack_ns,0.007573
kaunas_bgs,max_delays_ns,1
kaunas_bgs,period_ns,1
kaunas_bgs,power_mw,216.416
kaunas_bgs,setup_slack_ns,0.080931
kaunas_bgs,slice_cycles_per_pixel,1.00488
kaunas_bgs,synth_cells,23102
kaunas_bgs,timed_endpoints,36351
kaunas_bgs,wire_length_um,437073
kaunas_bgs6,bench_iteration_cycles,6193
kaunas_bgs6,bench_slice_cycles,4116
kaunas_bgs6,bench_slice_pixels,4096
kaunas_bgs6,bench_solve_end_ns,27738.5
kaunas_bgs6,bench_solve_start_ns,2966.5
kaunas_bgs6,cell_area_um2,4912.96
kaunas_bgs6,core_area_um2,139691
kaunas_bgs6,die_area_um2,141400
kaunas_bgs6,excepted_endpoints,1690
kaunas_bgs6,exceptions,10
kaunas_bgs6,hold_slack_ns,0.009998
kaunas_bgs6,max_delays_ns,1
kaunas_bgs6,period_ns,1
kaunas_bgs6,power_mw,163.659
kaunas_bgs6,setup_slack_ns,0.069506
kaunas_bgs6,slice_cycles_per_pixel,1.00488
kaunas_bgs6,synth_cells,20575
kaunas_bgs6,timed_endpoints,31665
kaunas_bgs6,wire_length_um,348164
kaunas_bgs6_repair,bench_iteration_cycles,6193
kaunas_bgs6_repair,bench_slice_cycles,4116
kaunas_bgs6_repair,bench_slice_pixels,4096
kaunas_bgs6_repair,bench_solve_end_ns,27739.5
kaunas_bgs6_repair,bench_solve_start_ns,2967.5
kaunas_bgs6_repair,bench_splat_cycles,2486
kaunas_bgs6_repair,bench_splat_cycles_per_match,1.657
kaunas_bgs6_repair,cell_area_um2,4949.85
kaunas_bgs6_repair,core_area_um2,139691
kaunas_bgs6_repair,die_area_um2,141400
kaunas_bgs6_repair,excepted_endpoints,1482
kaunas_bgs6_repair,exceptions,10
kaunas_bgs6_repair,hold_slack_ns,0.011627
kaunas_bgs6_repair,max_delays_ns,1
kaunas_bgs6_repair,period_ns,1
kaunas_bgs6_repair,power_mw,164.202
kaunas_bgs6_repair,setup_slack_ns,0.059716
kaunas_bgs6_repair,slice_cycles_per_pixel,1.00488
kaunas_bgs6_repair,synth_cells,20180
kaunas_bgs6_repair,timed_endpoints,31665
kaunas_bgs6_repair,wire_length_um,352305
kaunas_bgs_1100,bench_iteration_cycles,6193
kaunas_bgs_1100,bench_slice_cycles,4116
kaunas_bgs_1100,bench_slice_pixels,4096
kaunas_bgs_1100,bench_solve_end_ns,25298
kaunas_bgs_1100,bench_solve_start_ns,2755.9
kaunas_bgs_1100,cell_area_um2,5649
kaunas_bgs_1100,core_area_um2,161925
kaunas_bgs_1100,die_area_um2,163800
kaunas_bgs_1100,excepted_endpoints,1692
kaunas_bgs_1100,exceptions,10
kaunas_bgs_1100,hold_slack_ns,0.01136
kaunas_bgs_1100,max_delays_ns,0.909
kaunas_bgs_1100,period_ns,0.909
kaunas_bgs_1100,power_mw,240.08
kaunas_bgs_1100,setup_slack_ns,0.016158
kaunas_bgs_1100,slice_cycles_per_pixel,1.0049
kaunas_bgs_1100,synth_cells,22670
kaunas_bgs_1100,timed_endpoints,36348
kaunas_bgs_1100,wire_length_um,442080
kaunas_bgs_1100_repair,bench_iteration_cycles,6193
kaunas_bgs_1100_repair,bench_slice_cycles,4116
kaunas_bgs_1100_repair,bench_slice_pixels,4096
kaunas_bgs_1100_repair,bench_solve_end_ns,25299.4
kaunas_bgs_1100_repair,bench_solve_start_ns,2756.84
kaunas_bgs_1100_repair,bench_splat_cycles,2730
kaunas_bgs_1100_repair,bench_splat_cycles_per_match,1.82
kaunas_bgs_1100_repair,cell_area_um2,5658.21
kaunas_bgs_1100_repair,core_area_um2,161925
kaunas_bgs_1100_repair,die_area_um2,163800
kaunas_bgs_1100_repair,excepted_endpoints,1486
kaunas_bgs_1100_repair,exceptions,10
kaunas_bgs_1100_repair,hold_slack_ns,0.009875
kaunas_bgs_1100_repair,max_delays_ns,0.909
kaunas_bgs_1100_repair,period_ns,0.909
kaunas_bgs_1100_repair,power_mw,239.441
kaunas_bgs_1100_repair,setup_slack_ns,0.017028
kaunas_bgs_1100_repair,slice_cycles_per_pixel,1.00488
kaunas_bgs_1100_repair,synth_cells,22384
kaunas_bgs_1100_repair,timed_endpoints,36349
kaunas_bgs_1100_repair,wire_length_um,432595
kaunas_bgs_eco,bench_iteration_cycles,6193
kaunas_bgs_eco,bench_slice_cycles,4116
kaunas_bgs_eco,bench_slice_pixels,4096
kaunas_bgs_eco,bench_solve_end_ns,27738.5
kaunas_bgs_eco,bench_solve_start_ns,2966.5
kaunas_bgs_eco,cell_area_um2,5599.39
kaunas_bgs_eco,core_area_um2,161925
kaunas_bgs_eco,die_area_um2,163800
kaunas_bgs_eco,excepted_endpoints,1698
kaunas_bgs_eco,exceptions,10
kaunas_bgs_eco,hold_slack_ns,0.007573
kaunas_bgs_eco,max_delays_ns,1
kaunas_bgs_eco,period_ns,1
kaunas_bgs_eco,power_mw,216.416
kaunas_bgs_eco,setup_slack_ns,0.080931
kaunas_bgs_eco,slice_cycles_per_pixel,1.00488
kaunas_bgs_eco,synth_cells,21975
kaunas_bgs_eco,timed_endpoints,36351
kaunas_bgs_eco,wire_length_um,437247
kaunas_bgs_eco_slice,bench_iteration_cycles,6193
kaunas_bgs_eco_slice,bench_slice_cycles,4116
kaunas_bgs_eco_slice,bench_slice_pixels,4096
kaunas_bgs_eco_slice,bench_solve_end_ns,27738.5
kaunas_bgs_eco_slice,bench_solve_start_ns,2966.5
kaunas_bgs_eco_slice,cell_area_um2,5599.39
kaunas_bgs_eco_slice,core_area_um2,161925
kaunas_bgs_eco_slice,die_area_um2,163800
kaunas_bgs_eco_slice,excepted_endpoints,1698
kaunas_bgs_eco_slice,exceptions,10
kaunas_bgs_eco_slice,hold_slack_ns,0.007573
kaunas_bgs_eco_slice,max_delays_ns,1
kaunas_bgs_eco_slice,period_ns,1
kaunas_bgs_eco_slice,power_mw,217.674
kaunas_bgs_eco_slice,setup_slack_ns,0.080931
kaunas_bgs_eco_slice,slice_cycles_per_pixel,1.00488
kaunas_bgs_eco_slice,synth_cells,21975
kaunas_bgs_eco_slice,timed_endpoints,36351
kaunas_bgs_eco_slice,wire_length_um,437247
kaunas_bgs_repair,bench_iteration_cycles,6193
kaunas_bgs_repair,bench_slice_cycles,4116
kaunas_bgs_repair,bench_slice_pixels,4096
kaunas_bgs_repair,bench_solve_end_ns,27739.5
kaunas_bgs_repair,bench_solve_start_ns,2967.5
kaunas_bgs_repair,bench_splat_cycles,2486
kaunas_bgs_repair,bench_splat_cycles_per_match,1.657
kaunas_bgs_repair,cell_area_um2,5470.71
kaunas_bgs_repair,core_area_um2,161925
kaunas_bgs_repair,die_area_um2,163800
kaunas_bgs_repair,excepted_endpoints,1486
kaunas_bgs_repair,exceptions,10
kaunas_bgs_repair,hold_slack_ns,0.010336
kaunas_bgs_repair,max_delays_ns,1
kaunas_bgs_repair,period_ns,1
kaunas_bgs_repair,power_mw,218.336
kaunas_bgs_repair,setup_slack_ns,0.042491
kaunas_bgs_repair,slice_cycles_per_pixel,1.00488
kaunas_bgs_repair,synth_cells,22072
kaunas_bgs_repair,timed_endpoints,36349
kaunas_bgs_repair,wire_length_um,428304
