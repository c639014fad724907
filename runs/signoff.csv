name,figure,value
btb,bench_fetch_blocks_per_cycle,2
btb,bench_l0_loop_cycles,1
btb,bench_l1_pair_cycles,5
btb,bench_l2_override_cycles,6
btb,bench_updates_per_cycle,1
btb,cell_area_um2,10681.3
btb,core_area_um2,37392.5
btb,die_area_um2,39116.2
btb,excepted_endpoints,1312
btb,exceptions,14
btb,hold_slack_ns,0.009926
btb,max_delays_ns,0.909
btb,period_ns,0.909
btb,power_mw,41.2359
btb,setup_slack_ns,0.034473
btb,synth_cells,42779
btb,timed_endpoints,73556
btb,wire_length_um,811084
