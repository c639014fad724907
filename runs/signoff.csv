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
btb_1g2,bench_fetch_blocks_per_cycle,2
btb_1g2,bench_l0_loop_cycles,1
btb_1g2,bench_l1_pair_cycles,5
btb_1g2,bench_l1_unchecked_checks,13
btb_1g2,bench_l2_override_cycles,6
btb_1g2,bench_updates_per_cycle,1
btb_1g2,cell_area_um2,10806.6
btb_1g2,core_area_um2,37392.5
btb_1g2,die_area_um2,39116.2
btb_1g2,excepted_endpoints,1512
btb_1g2,exceptions,14
btb_1g2,hold_slack_ns,0.009596
btb_1g2,logic_power_mw,6.90841
btb_1g2,max_delays_ns,0.833
btb_1g2,period_ns,0.833
btb_1g2,power_mw,42.5754
btb_1g2,setup_slack_ns,0.015353
btb_1g2,synth_cells,44537
btb_1g2,timed_endpoints,73776
btb_1g2,wire_length_um,787609
btb_compact,bench_fetch_blocks_per_cycle,2
btb_compact,bench_l0_loop_cycles,1
btb_compact,bench_l1_pair_cycles,5
btb_compact,bench_l1_unchecked_checks,13
btb_compact,bench_l2_override_cycles,6
btb_compact,bench_updates_per_cycle,1
btb_compact,cell_area_um2,10859.9
btb_compact,core_area_um2,33568.9
btb_compact,die_area_um2,35204.4
btb_compact,die_aspect,1.49683
btb_compact,excepted_endpoints,1512
btb_compact,exceptions,14
btb_compact,hold_slack_ns,0.009846
btb_compact,logic_power_mw,7.39965
btb_compact,max_delays_ns,0.833
btb_compact,period_ns,0.833
btb_compact,power_mw,43.0666
btb_compact,setup_slack_ns,0.003764
btb_compact,synth_cells,44537
btb_compact,timed_endpoints,73932
btb_compact,wire_length_um,754323
btb_eco,bench_fetch_blocks_per_cycle,2
btb_eco,bench_l0_loop_cycles,1
btb_eco,bench_l1_pair_cycles,5
btb_eco,bench_l1_unchecked_checks,13
btb_eco,bench_l2_override_cycles,6
btb_eco,bench_updates_per_cycle,1
btb_eco,cell_area_um2,10720
btb_eco,core_area_um2,37392.5
btb_eco,die_area_um2,39116.2
btb_eco,excepted_endpoints,1440
btb_eco,exceptions,14
btb_eco,hold_slack_ns,0.009949
btb_eco,max_delays_ns,0.909
btb_eco,period_ns,0.909
btb_eco,power_mw,41.2963
btb_eco,setup_slack_ns,0.031818
btb_eco,synth_cells,42982
btb_eco,timed_endpoints,73692
btb_eco,wire_length_um,814743
btb_eco32,bench_fetch_blocks_per_cycle,2
btb_eco32,bench_l0_alloc_off_checks,39
btb_eco32,bench_l0_loop_cycles,1
btb_eco32,bench_l1_pair_cycles,5
btb_eco32,bench_l1_unchecked_checks,13
btb_eco32,bench_l2_override_cycles,6
btb_eco32,bench_updates_per_cycle,1
btb_eco32,cell_area_um2,10859.9
btb_eco32,core_area_um2,33568.9
btb_eco32,die_area_um2,35204.4
btb_eco32,die_aspect,1.49683
btb_eco32,excepted_endpoints,1516
btb_eco32,exceptions,14
btb_eco32,hold_slack_ns,0.009846
btb_eco32,logic_power_mw,7.39997
btb_eco32,max_delays_ns,0.833
btb_eco32,period_ns,0.833
btb_eco32,power_mw,43.067
btb_eco32,setup_slack_ns,0.003758
btb_eco32,synth_cells,44721
btb_eco32,timed_endpoints,73934
btb_eco32,wire_length_um,754416
btb_sram64,bench_fetch_blocks_per_cycle,2
btb_sram64,bench_l0_alloc_off_checks,39
btb_sram64,bench_l0_loop_cycles,1
btb_sram64,bench_l1_pair_cycles,5
btb_sram64,bench_l1_unchecked_checks,13
btb_sram64,bench_l2_override_cycles,6
btb_sram64,bench_updates_per_cycle,1
btb_sram64,cell_area_um2,10760.8
btb_sram64,core_area_um2,33568.9
btb_sram64,die_area_um2,35204.4
btb_sram64,die_aspect,1.49683
btb_sram64,excepted_endpoints,1516
btb_sram64,exceptions,14
btb_sram64,hold_slack_ns,0.008456
btb_sram64,logic_power_mw,7.51007
btb_sram64,max_delays_ns,0.833
btb_sram64,period_ns,0.833
btb_sram64,power_mw,49.4881
btb_sram64,setup_slack_ns,0.029065
btb_sram64,synth_cells,43738
btb_sram64,timed_endpoints,73120
btb_sram64,wire_length_um,747393
