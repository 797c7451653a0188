# Clock arrivals at every sink

source [file join [file dirname [info script]] own_common.tcl]
set database [own_setting OWN_DB]
set corner [own_setting OWN_CORNER]
set mode [own_setting OWN_MODE]
set output [own_setting OWN_OUT]

own_read_db $database
own_read_corner $corner

# read the mode's constraints as they stand behind the tree
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set wires [own_parasitics]

# list the memories' masters
set memories {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend memories [$master getName] }
  }
}

# write the early and late rise arrival at each register and memory clock pin
set out [open $output.new w]
puts $out "# clock arrivals of $database"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "wires\t$wires"
puts $out "unit\tps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} continue
  set sinks [all_registers -rise_clock $name -edge_triggered -clock_pins]

  # check that no sink takes the falling edge
  # Where a branch of the tree inverts, a sink's rise comes from the falling edge and its
  # arrival does not compare with the others, so the run stops there.
  set every [all_registers -clock $name -edge_triggered -clock_pins]
  if {[llength $every] != [llength $sinks]} {
    error "own: [expr {[llength $every] - [llength $sinks]}] sinks of $name take its falling edge"
  }
  set count 0
  foreach pin $sinks {
    set master [get_property [get_property $pin instance] ref_name]
    set kind [expr {$master in $memories ? "macro" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [join [list sink $name $kind [get_full_name $pin] $early $late] \t]
    incr count
  }
  puts "own: $name reaches $count sinks"
}
close $out
file rename -force $output.new $output
puts "own: wrote $output"
