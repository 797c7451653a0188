# Port environment and derates

# outside drivers and loads
# Every input, the clocks included, is driven by a BUFx4 of the kit and every output
# sees 4 fF, the pin load of a neighbouring block's input buffer and its short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
