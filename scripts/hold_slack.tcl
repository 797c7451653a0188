# Hold slack of one mode at one corner, by kind of endpoint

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

# list the enable pins of the clock gates
set gate_enables [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    dict set gate_enables [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ENA"]] 1
  }
}
if {[dict size $gate_enables] == 0} { error "own: no clock gate in $database" }

# find the worst hold slack at each kind of endpoint
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "own: no hold paths in mode $mode" }
# Endpoints below 20 ps are listed, which takes in every margin of the specification.
set list_below 20.0
set worst [dict create]
set near {}
foreach end $ends {
  set path [$end path]
  set pin [$path pin]
  set slack [sta::time_sta_ui [$end slack]]
  if {[$pin is_top_level_port]} {
    set kind port
  } elseif {[dict exists $gate_enables [get_full_name $pin]]} {
    set kind gate
  } elseif {[get_property [get_property $pin instance] ref_name] in $memories} {
    set kind memory
  } else {
    set kind register
  }
  if {![dict exists $worst $kind]} { dict set worst $kind $slack }
  if {$slack < $list_below} {
    lappend near [list $kind [get_full_name $pin] [get_full_name [[$path start_path] pin]] $slack]
  }
}

# find the worst gating setup slack at the gate enables
# The enable's setup check against the gate's clock pin is the gating check. A gate whose
# enable is not timed would leave the count short, so the count goes into the table.
set gating [find_timing_paths -path_delay max -to [dict keys $gate_enables] -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set gating_ends 0
foreach end $gating {
  if {[$end is_check] && [$end check_role] eq "setup"} { incr gating_ends }
}
set gating_worst [expr {[llength $gating] ? [sta::time_sta_ui [[lindex $gating 0] slack]] : "none"}]

# write the worst slack of each kind and the endpoints below the listing bound
set out [open $output.new w]
puts $out "# hold slack of $database"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "wires\t$wires"
puts $out "unit\tps"
foreach kind {register gate memory port} {
  if {[dict exists $worst $kind]} { puts $out "worst_$kind\t[dict get $worst $kind]" }
}
puts $out "gates\t[dict size $gate_enables]"
puts $out "gating_setup_ends\t$gating_ends"
puts $out "worst_gating_setup\t$gating_worst"
foreach row $near {
  puts $out [join [concat end $row] \t]
}
close $out
file rename -force $output.new $output
dict for {kind slack} $worst {
  puts [format "own: mode %s at %s, worst hold slack at a %s %.1f ps" $mode $corner $kind $slack]
}
puts "own: mode $mode at $corner, $gating_ends of [dict size $gate_enables] gate enables timed for setup, worst $gating_worst ps"
puts "own: wrote $output"
