# Hold at the patch's endpoints, on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set step [clock seconds]
eco_open $::env(ECO_DIR)/7_5_route.odb
set start_cells [eco_read_dict $::env(ECO_DIR)/eco_start_cells.tsv]
set ::eco_start_wires [eco_read_dict $::env(ECO_DIR)/eco_start_wires.tsv]
set before_pins [eco_net_pins]
eco_routing_layers

# time the routed patch
puts "eco: timing on extracted wires"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# list the patch's endpoints: the data and scan inputs of its new and changed registers,
# and the scan input that follows its new flops
set ends [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![eco_is_register [$inst getMaster]]} continue
  set new [expr {![dict exists $start_cells [$inst getName]]}]
  set changed 0
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern [eco_plain_name [$inst getName]]]} { set changed 1 }
  }
  if {$new} {
    foreach pin {D SI} { dict set ends "[$inst getName]/$pin" [$inst findITerm $pin] }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { dict set ends "[[$iterm getInst] getName]/SI" $iterm }
    }
  } elseif {$changed} {
    dict set ends "[$inst getName]/D" [$inst findITerm D]
  }
}

# free only the nets on which every register input is one of those endpoints
# A net such as a reset or a chain link that also feeds other registers stays held, so the
# repair pads no endpoint outside the patch.
set patch_nets {}
dict for {name iterm} $ends {
  set net [$iterm getNet]
  set own 1
  foreach load [$net getITerms] {
    if {[eco_is_output $load] || ![eco_is_register [[$load getInst] getMaster]]} continue
    if {![dict exists $ends "[[$load getInst] getName]/[[$load getMTerm] getName]"]} { set own 0 }
  }
  if {$own} { lappend patch_nets [$net getName] }
}
set patch_nets [lsort -unique $patch_nets]
set ends [dict keys $ends]
puts "eco: [llength $ends] endpoints of the patch, on [llength $patch_nets] nets of their own"
eco_report_pins "before the patch's hold repair" $ends

# pad the patch's endpoints alone, every other net and cell held
global_route -start_incremental
set held [eco_hold_only_nets $patch_nets]
puts "eco: holding $held nets and cells while the patch's endpoints are repaired"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
eco_release_nets
eco_legalize $start_cells
eco_route_changes $before_pins 7_6_hold
eco_step_record 7_6_hold $step $start_cells
eco_write_new_cells $start_cells
write_db $::env(ECO_DIR)/7_6_hold.odb

# time the repaired patch on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_report_pins "after the patch's hold repair" $ends
report_timing_by_clock_and_unit $::env(ECO_DIR)/7_6_hold_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast > $::env(ECO_DIR)/7_6_hold_hold.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes shift_fast >> $::env(ECO_DIR)/7_6_hold_hold.txt
report_worst_slack -max
report_tns -min
