# Global placement

source [file join [file dirname [info script]] common.tcl]
read_stage 2_3_pdn
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

puts "place: timing-driven global placement at density $::env(PLACE_DENSITY)"
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# stitch the scan chains now that the flops have places
source [file join [file dirname [info script]] scan_stitch.tcl]

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_place_gp
