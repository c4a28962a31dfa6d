name,figure,value
solve_partition,bench_cycles,14232
solve_partition,bench_fma_per_kcycle,7726
solve_partition,cell_area_um2,6367.7
solve_partition,core_area_um2,15728.7
solve_partition,die_area_um2,16275.5
solve_partition,excepted_endpoints,3120
solve_partition,exceptions,5
solve_partition,hold_slack_ns,0.002868
solve_partition,max_delays_ns,1.111
solve_partition,period_ns,1.111
solve_partition,power_mw,38.0671
solve_partition,setup_slack_ns,0.037963
solve_partition,synth_cells,40770
solve_partition,timed_endpoints,64895
solve_partition,wire_length_um,274552
sptrsv_engine,bench_cycles,14232
sptrsv_engine,bench_fma_per_kcycle,7726
sptrsv_engine,cell_area_um2,6929.83
sptrsv_engine,core_area_um2,104483
sptrsv_engine,die_area_um2,106359
sptrsv_engine,excepted_endpoints,13576
sptrsv_engine,exceptions,14
sptrsv_engine,hold_slack_ns,0.003334
sptrsv_engine,max_delays_ns,1.111
sptrsv_engine,period_ns,1.111
sptrsv_engine,power_mw,205.303
sptrsv_engine,setup_slack_ns,0.021755
sptrsv_engine,synth_cells,43252
sptrsv_engine,timed_endpoints,70506
sptrsv_engine,wire_length_um,525695
