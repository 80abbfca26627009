name,figure,value
ocl_lifter,bench_cycles,27237
ocl_lifter,bench_result_latency_cycles,9
ocl_lifter,bench_tile_load_cycles,512
ocl_lifter,bench_voxels_per_kilocycle,1819
ocl_lifter,cell_area_um2,7049.36
ocl_lifter,core_area_um2,72172.2
ocl_lifter,die_area_um2,72900
ocl_lifter,excepted_endpoints,0
ocl_lifter,exceptions,2
ocl_lifter,hold_slack_ns,-0.000549
ocl_lifter,period_ns,0.909
ocl_lifter,power_mw,164.001
ocl_lifter,setup_slack_ns,0.034531
ocl_lifter,synth_cells,37204
ocl_lifter,timed_endpoints,40536
ocl_lifter,wire_length_um,398853
ocl_sampler,bench_cycles,27237
ocl_sampler,bench_result_latency_cycles,9
ocl_sampler,bench_tile_load_cycles,512
ocl_sampler,bench_voxels_per_kilocycle,1819
ocl_sampler,cell_area_um2,2522.09
ocl_sampler,core_area_um2,9846.22
ocl_sampler,die_area_um2,10073.4
ocl_sampler,excepted_endpoints,0
ocl_sampler,exceptions,2
ocl_sampler,hold_slack_ns,0.003574
ocl_sampler,period_ns,0.909
ocl_sampler,power_mw,26.4743
ocl_sampler,setup_slack_ns,0.030752
ocl_sampler,synth_cells,16637
ocl_sampler,timed_endpoints,8148
ocl_sampler,wire_length_um,112485
