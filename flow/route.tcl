# Global and detailed routing

source [file join [file dirname [info script]] common.tcl]

# read the clocked design at both corners and in both modes
define_corners slow fast
read_db $::env(RESULTS_DIR)/4_cts.odb
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set block [ord::get_db_block]

# route signals at or below M7, clock trunks on M5 and above
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

puts "route: global routing"
global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# repair what the routes stretched
puts "route: repairing on global routes"
repair_design_with_scan_enable -case_ports -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before [llength [$block getInsts]]
# Pad only the ends that miss the margin, as after the clock tree.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
puts "route: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
global_connect
global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# repair antennas on the global routes
repair_antennas

report_timing_by_clock_and_unit $::env(RESULTS_DIR)/5_1_grt_timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
write_stage 5_1_grt

puts "route: detailed routing"
detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/5_2_route_antennas.rpt

# save before extraction, which drops the router's patches
write_stage 5_2_route

# time the routed design on extracted wires
puts "route: timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_by_clock_and_unit $::env(RESULTS_DIR)/5_2_route_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast > $::env(RESULTS_DIR)/5_2_route_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns -min
