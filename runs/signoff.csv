name,figure,value
itd,bench_det_recovery_command_ps,5700
itd,bench_det_recovery_word_ps,16932
itd,bench_dropped_sectors,0
itd,bench_latency_cycles,18935
itd,bench_line_rate_sector_cycles,21066
itd,bench_sector_cycles,18608
itd,cell_area_um2,15136.6
itd,core_area_um2,86294.9
itd,die_area_um2,87568.6
itd,excepted_endpoints,68
itd,exceptions,14
itd,hold_slack_ns,0.010586
itd,max_delays_ns,1
itd,period_ns,1
itd,power_mw,107.551
itd,setup_slack_ns,0.05577
itd,synth_cells,92072
itd,timed_endpoints,90912
itd,wire_length_um,939296
