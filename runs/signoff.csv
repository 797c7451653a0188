name,figure,value
itd,bench_det_recovery_command_ps,5700
itd,bench_det_recovery_word_ps,16932
itd,bench_dropped_sectors,0
itd,bench_latency_cycles,18935
itd,bench_line_rate_sector_cycles,21066
itd,bench_sector_cycles,18608
itd,cell_area_um2,14624.8
itd,core_area_um2,86294.9
itd,die_area_um2,87568.6
itd,excepted_endpoints,68
itd,exceptions,14
itd,hold_slack_ns,0.01295
itd,max_delays_ns,1
itd,period_ns,1
itd,power_mw,93.564
itd,setup_slack_ns,0.051392
itd,synth_cells,83085
itd,timed_endpoints,93536
itd,wire_length_um,844845
itd-e3,bench_det_recovery_command_ps,5700
itd-e3,bench_det_recovery_word_ps,16892
itd-e3,bench_dropped_sectors,1
itd-e3,bench_latency_cycles,26032
itd-e3,bench_line_rate_sector_cycles,31600
itd-e3,bench_sector_cycles,24704
itd-e3,cell_area_um2,11662.8
itd-e3,core_area_um2,81293.4
itd-e3,die_area_um2,82529.8
itd-e3,excepted_endpoints,68
itd-e3,exceptions,14
itd-e3,hold_slack_ns,0.010407
itd-e3,max_delays_ns,1
itd-e3,period_ns,1
itd-e3,power_mw,85.6153
itd-e3,setup_slack_ns,0.054865
itd-e3,synth_cells,66039
itd-e3,timed_endpoints,75016
itd-e3,wire_length_um,682469
itd_eco,bench_det_recovery_command_ps,5700
itd_eco,bench_det_recovery_word_ps,16932
itd_eco,bench_dropped_sectors,0
itd_eco,bench_latency_cycles,18935
itd_eco,bench_line_rate_sector_cycles,21066
itd_eco,bench_sector_cycles,18608
itd_eco,cell_area_um2,15146.3
itd_eco,core_area_um2,86294.9
itd_eco,die_area_um2,87568.6
itd_eco,excepted_endpoints,68
itd_eco,exceptions,14
itd_eco,hold_slack_ns,0.011366
itd_eco,max_delays_ns,1
itd_eco,period_ns,1
itd_eco,power_mw,107.588
itd_eco,setup_slack_ns,0.055769
itd_eco,synth_cells,91984
itd_eco,timed_endpoints,91012
itd_eco,wire_length_um,940254
itd_metal_eco,bench_det_recovery_command_ps,5700
itd_metal_eco,bench_det_recovery_word_ps,16932
itd_metal_eco,bench_dropped_sectors,0
itd_metal_eco,bench_latency_cycles,18935
itd_metal_eco,bench_line_rate_sector_cycles,21066
itd_metal_eco,bench_sector_cycles,18608
itd_metal_eco,cell_area_um2,14624.8
itd_metal_eco,core_area_um2,86294.9
itd_metal_eco,die_area_um2,87568.6
itd_metal_eco,excepted_endpoints,68
itd_metal_eco,exceptions,14
itd_metal_eco,hold_slack_ns,0.01295
itd_metal_eco,max_delays_ns,1
itd_metal_eco,period_ns,1
itd_metal_eco,power_mw,93.5695
itd_metal_eco,setup_slack_ns,0.051392
itd_metal_eco,synth_cells,83363
itd_metal_eco,timed_endpoints,93536
itd_metal_eco,wire_length_um,846103
