# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]
read_stage 2_1_floorplan

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# swap each plain flop for the scan flop of the same drive and threshold
# The kit's SDFH cells have QN only, like the DFFHQN cells that synthesis used, so D, CLK
# and QN keep their nets. The scan flop has more pins, so it is made anew under the old
# name and group. Synchronizer flops (the two stages of each sync_cell, reset
# synchronizers included) stay plain and off the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set scan_master [scan_twin $inst]
  if {$scan_master eq ""} {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr kept }
    continue
  }
  set old_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${old_name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $old_name
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}
puts "scan: $swapped flops replaced, $kept synchronizer flops kept plain"

# put the test enable of every clock gate on scan_en
# Synthesis ties the test enable of the gates that it infers low. In shift each gate must
# pass the clock to its flops, so the enable joins scan_en, and a tie cell left with no
# load goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$net ne "NULL" && [lsearch -exact $ties $net] < 0} { lappend ties $net }
}
set removed 0
foreach net $ties {
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $gates clock gates put on scan_en, $removed tie cells removed"

# report any flop left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC)} $master] && ![regexp {\.stage[12]\$} [string map {\\ ""} [$inst getName]]]} {
    puts "scan: $master [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain > 0} { error "scan: $plain flops could not be replaced" }

write_stage 2_2_scan
