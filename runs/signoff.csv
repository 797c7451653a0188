name,figure,value
itd,bench_det_recovery_command_ps,5700
itd,bench_det_recovery_word_ps,16892
itd,bench_dropped_sectors,1
itd,bench_latency_cycles,26032
itd,bench_line_rate_sector_cycles,31600
itd,bench_sector_cycles,24704
itd,cell_area_um2,11794.3
itd,core_area_um2,81293.4
itd,die_area_um2,82529.8
itd,excepted_endpoints,68
itd,exceptions,14
itd,hold_slack_ns,0.011458
itd,max_delays_ns,1
itd,period_ns,1
itd,power_mw,94.9783
itd,setup_slack_ns,0.080743
itd,synth_cells,71440
itd,timed_endpoints,72344
itd,wire_length_um,706744
