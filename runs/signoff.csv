name,figure,value
solve_partition,bench_cycles,11348
solve_partition,bench_fma_per_kcycle,7726
solve_partition,cell_area_um2,6187.21
solve_partition,core_area_um2,15676.4
solve_partition,die_area_um2,16222.3
solve_partition,excepted_endpoints,3008
solve_partition,exceptions,10
solve_partition,hold_slack_ns,0.005893
solve_partition,max_delays_ns,1.111
solve_partition,period_ns,1.111
solve_partition,power_mw,39.2646
solve_partition,setup_slack_ns,0.008057
solve_partition,synth_cells,40564
solve_partition,timed_endpoints,57260
solve_partition,wire_length_um,272199
