# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
read_stage 3_1_spares
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# set each inferred clock gate at the centre of its flops, sized by their count
# A gate drives its flops directly as their leaf driver, so it stands among them. The
# smoother's own gate keeps its cell and place.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set flops 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
    incr flops
  }
  if {$flops == 0} { error "place: clock gate [$inst getName] drives no flop" }
  $inst setLocation [expr {$x / $flops}] [expr {$y / $flops}]
  foreach {most master} $::env(CLOCK_GATE_SIZES) {
    if {$flops <= $most} break
  }
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  incr gates
}
puts "place: $gates clock gates set among their flops and sized"

# legalize what global placement left over the memories
detailed_placement
estimate_parasitics -placement

# buffer long and heavy nets
# scan_en is held by case analysis, so its net is buffered only when asked by name.
puts "place: repairing slew, load and fanout"
repair_design -case_ports

# mend the paths that legalization stretched
puts "place: repairing setup"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# legalize and improve
global_connect
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_by_clock_and_unit $::env(RESULTS_DIR)/3_2_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end > $::env(RESULTS_DIR)/3_2_place_ends.txt
report_checks -path_delay max -digits 1 > $::env(RESULTS_DIR)/3_2_place_worst.txt
report_design_area

# count cells by threshold voltage
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && ![$inst isPhysicalOnly]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "place: %-2s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_stage 3_2_place

# estimate static drop at the slow corner
# The memories draw the specification's 3 mW and 6 mW. Before the clock tree each root
# drives a whole clock net from one spot, which no placement of the grid can feed, so
# drivers of nets over 500 pins are left out until the tree spreads their load.
set_power_activity -global -activity $::env(IR_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 0.006 }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 500} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set_pdnsim_inst_power -inst [[$term getInst] getName] -power 0.0 }
  }
}
report_power > $::env(RESULTS_DIR)/3_2_place_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
