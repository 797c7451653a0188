# Hold repair on the routed wires

source [file join [file dirname [info script]] common.tcl]

# read the routed design at both corners and in both modes
define_corners slow fast
read_db $::env(RESULTS_DIR)/5_2_route.odb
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
set dbu [$block getDbUnitsPerMicron]

# print the worst hold slack of each fast scene
proc report_fast_hold {when} {
  foreach scene {fast shift_fast} {
    set worst [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    puts [format "eco: worst hold slack in %s %s %.1f ps" $scene $when [sta::time_sta_ui [$worst slack]]]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# time the routed wires
# The repair after global routing worked on estimated wires, which make the long nets
# into the memories' pins some 8 ps slower at FF than their extracted wires, so hold
# there comes out thinner than the repair left it.
puts "eco: timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_fast_hold "before the repair"

# hold the east outputs above their budget for the hand-off constraints
# The hand-off constraints give the output budgets as numbers from the clock port, which
# cannot credit the clock path that the launching register shares with the budget's
# reference register. At FF that costs the outputs up to 28 ps of hold, so the repair
# here keeps them OUTPUT_HOLD_PAD above the decoder's 30 ps.
set_mode func
set east_outputs [get_ports {cmd_ready llr_data[*] llr_last llr_drop llr_valid}]
set_output_delay {*}[at_mean_arrival fab_clk] -min [expr {-30 - $::env(OUTPUT_HOLD_PAD)}] $east_outputs

# list the place of every cell
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# route again each net whose pins were added or moved since the places were taken
proc route_changed {before} {
  set touched [dict create]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [$inst getLocation]} continue
    } else {
      incr added
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $added cells added, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_3_eco_congestion.rpt

  puts "eco: detailed routing of the changed nets"
  detailed_route -output_drc $::env(RESULTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# remember where every cell stands
set before [cell_places]

# pad the ends below the margin, keeping the routes of everything else
# Slew is mended first on the extracted wires, where the scan enable's tree came out up to
# 100 ps over the 320 ps limit.
global_route -start_incremental
repair_design_with_scan_enable -case_ports -slew_margin 10
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -hold_missed_only

# pad each memory input under the memory aim with a buffer beside its pin
# The sign-off's extraction read a sample memory's write-data input 5 ps under this
# session's on the first release 3.0 build (7.6 ps against the specification's 11 ps), so
# the memory inputs are padded up to an aim above the margin, one buffer each.
set memory_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] eq "clk"} continue
    lappend memory_inputs "[$inst getName]/[[$term getMTerm] getName]"
  }
}
proc pad_memory_inputs {round} {
  global block dbu memory_inputs
  set padded 0
  foreach scene {fast shift_fast} {
    set ends [find_timing_paths -path_delay min -scenes $scene -to [get_pins $memory_inputs] \
      -group_path_count [llength $memory_inputs] -endpoint_path_count 1 -slack_max $::env(MEMORY_HOLD_AIM)]
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      set term [$block findITerm $name]
      set box [$term getBBox]
      set buffer_name [regsub -all {[][/.$]} $name _]_hold$round
      if {[$block findInst $buffer_name] ne "NULL"} continue
      insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(MEMORY_HOLD_BUFFER) \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      puts [format "eco: %s padded at %.1f ps in %s" $name [sta::time_sta_ui [$end slack]] $scene]
      incr padded
    }
  }
  puts "eco: $padded memory inputs padded in round $round"
  return $padded
}

pad_memory_inputs 1
detailed_placement
global_connect
route_changed $before

# pad again the memory inputs that the new routes left under the aim
# Rerouting a round's nets moves the wires of other memory inputs. That left a sample
# memory's write-data input at 10.3 ps after one round on the first layout with spares
# (run R20), and another at 6.7 ps after two rounds on a later one (run R25), so the
# rounds go on until one pads nothing.
for {set round 2} {$round <= $::env(MEMORY_PAD_ROUNDS)} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set before [cell_places]
  global_route -start_incremental
  if {[pad_memory_inputs $round] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_connect
  route_changed $before
}
check_antennas -report_file $::env(RESULTS_DIR)/5_3_eco_antennas.rpt

# save before extraction, which drops the router's patches
write_stage 5_3_eco

# time the repaired design on extracted wires
puts "eco: timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_by_clock_and_unit $::env(RESULTS_DIR)/5_3_eco_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast > $::env(RESULTS_DIR)/5_3_eco_hold.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes shift_fast >> $::env(RESULTS_DIR)/5_3_eco_hold.txt
report_fast_hold "after the repair"
report_worst_slack -max
report_tns -min
report_design_area
