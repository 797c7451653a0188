# Scan shift mode

# scan_clk
# In shift every scan flop of the three domains runs on scan_clk through the root muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 70 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock muxes and scan enable
# scan_mode is held high so each root clock_mux passes scan_clk and the functional clock
# ports reach no register.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high so the scan flops load their scan input and the smoother's clock
# gate stays open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low during shift, and the muxes shut them out anyway.
set_case_analysis 0 [get_ports {det_clk fab_clk adc_clk}]

# drivers, loads and derates
source [file join [file dirname [info script]] common.sdc]

# tester budgets from the mean clock arrival at the registers
# The tester drives every input and strobes every output on scan_clk: inputs settle within
# 3,000 ps and hold 500 ps past the edge, and outputs are strobed 3,000 ps before the next edge.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {det_clk fab_clk adc_clk scan_mode scan_en}]]
set_input_delay {*}$tester -max 3000 $tester_inputs
set_input_delay {*}$tester -min 500 $tester_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
