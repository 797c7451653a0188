# Functional mode

# det_clk
create_clock -name det_clk -period 1000 [get_ports det_clk]
set_clock_uncertainty -setup 30 [get_clocks det_clk]
set_clock_uncertainty -hold 8 [get_clocks det_clk]

# fab_clk
# det_clk divided by two outside the block, rising on every second det_clk edge, so the
# two are timed together both ways as one synchronous pair.
create_clock -name fab_clk -period 2000 -waveform {0 1000} [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# adc_clk
create_clock -name adc_clk -period 2285.7 [get_ports adc_clk]
set_clock_uncertainty -setup 70 [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

# clock muxes and scan enable
# scan_mode is held low so each root clock_mux passes its functional clock and scan_clk
# reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low so the scan flops load their functional data and the smoother's
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low by the tester outside shift, and the muxes shut it out anyway.
set_case_analysis 0 [get_ports scan_clk]

# drivers, loads and derates
source [file join [file dirname [info script]] common.sdc]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set det_outside [at_mean_arrival det_clk]
set fab_outside [at_mean_arrival fab_clk]
set adc_outside [at_mean_arrival adc_clk]

# ADC interface, west
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_outside -max 1030 $adc_inputs
set_input_delay {*}$adc_outside -min 60 $adc_inputs

# command and LLR interfaces, east
set east_inputs [get_ports {cmd_data[*] cmd_valid llr_ready}]
set east_outputs [get_ports {cmd_ready llr_data[*] llr_last llr_drop llr_valid}]
set_input_delay {*}$fab_outside -max 800 $east_inputs
set_input_delay {*}$fab_outside -min 40 $east_inputs
set_output_delay {*}$fab_outside -max 1000 $east_outputs
set_output_delay {*}$fab_outside -min -30 $east_outputs

# write-back pass-through, north to south
set_input_delay {*}$fab_outside -max 700 [get_ports {wb_in[*]}]
set_input_delay {*}$fab_outside -min 20 [get_ports {wb_in[*]}]
set_output_delay {*}$fab_outside -max 700 [get_ports {wb_out[*]}]
set_output_delay {*}$fab_outside -min 20 [get_ports {wb_out[*]}]

# scan ports
# The chains are idle in this mode, but each scan_in and scan_out still reaches the first
# or last flop of its chain, so it is timed on that chain's clock with 300 ps outside:
# chains 0 to 5 on det_clk, 6 on fab_clk and 7 on adc_clk.
set det_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set det_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$det_outside -max 300 $det_chains_in
set_input_delay {*}$det_outside -min 50 $det_chains_in
set_output_delay {*}$det_outside -max 300 $det_chains_out
set_output_delay {*}$det_outside -min 0 $det_chains_out
set_input_delay {*}$fab_outside -max 300 [get_ports {scan_in[6]}]
set_input_delay {*}$fab_outside -min 50 [get_ports {scan_in[6]}]
set_output_delay {*}$fab_outside -max 300 [get_ports {scan_out[6]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$adc_outside -max 300 [get_ports {scan_in[7]}]
set_input_delay {*}$adc_outside -min 50 [get_ports {scan_in[7]}]
set_output_delay {*}$adc_outside -max 300 [get_ports {scan_out[7]}]
set_output_delay {*}$adc_outside -min 0 [get_ports {scan_out[7]}]

# asynchronous resets
# Each raw reset goes only to the two flops of its reset_sync, which settle it, so the
# port is bounded to one det_clk period and its hold check is dropped.
set reset_inputs [get_ports {det_rst_n fab_rst_n adc_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ADC FIFO crossing
# The FIFO's Gray pointers and the reset indications cross between adc_clk and det_clk
# only into the first flop of a sync_cell. Each such path is held to one det_clk period,
# so a pointer's bits arrive within one cycle of each other, and its hold check is dropped.
set first_stages [get_cells -hierarchical *.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_clk] -to $first_stages
set_false_path -hold -from [get_clocks adc_clk] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks det_clk] -to $first_stages
set_false_path -hold -from [get_clocks det_clk] -to $first_stages

# A FIFO word is read in det_clk only after its write pointer has passed the synchronizer,
# two det_clk cycles at least after the write, so the storage is bounded like a pointer.
set fifo_storage {}
foreach register [all_registers -clock adc_clk -cells] {
  if {[string match *u_adc_fifo.storage* [get_full_name $register]]} { lappend fifo_storage $register }
}
set_max_delay 1000 -ignore_clock_latency -from $fifo_storage -to [get_clocks det_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks det_clk]
