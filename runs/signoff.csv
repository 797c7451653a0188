name,figure,value
itd,bench_sector_cycles,26032
itd,cell_area_um2,11801.9
itd,core_area_um2,81293.4
itd,die_area_um2,82529.8
itd,excepted_endpoints,68
itd,exceptions,14
itd,hold_slack_ns,0.003271
itd,max_delays_ns,1
itd,period_ns,1
itd,power_mw,95.0572
itd,setup_slack_ns,0.071871
itd,synth_cells,71179
itd,timed_endpoints,72308
itd,wire_length_um,724465
