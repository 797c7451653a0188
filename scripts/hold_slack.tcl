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

# write the worst slack of each kind and the endpoints below the listing bound
set out [open $output.new w]
puts $out "# hold slack of $database"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "wires\t$wires"
puts $out "unit\tps"
foreach kind {register memory port} {
  if {[dict exists $worst $kind]} { puts $out "worst_$kind\t[dict get $worst $kind]" }
}
foreach row $near {
  puts $out [join [concat end $row] \t]
}
close $out
file rename -force $output.new $output
dict for {kind slack} $worst {
  puts [format "own: mode %s at %s, worst hold slack at a %s %.1f ps" $mode $corner $kind $slack]
}
puts "own: wrote $output"
