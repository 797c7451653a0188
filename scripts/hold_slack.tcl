# Hold slack of one mode at one corner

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

# find the worst hold path and every endpoint that misses
set worst [find_timing_paths -path_delay min -sort_by_slack]
if {[llength $worst] == 0} { error "own: no hold paths in mode $mode" }
set worst_slack [sta::time_sta_ui [[lindex $worst 0] slack]]
set misses [find_timing_paths -path_delay min -group_path_count 1000000 -sort_by_slack -slack_max 0]

# write the worst slack and the endpoints that miss
set out [open $output.new w]
puts $out "# hold slack of $database"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "wires\t$wires"
puts $out "unit\tps"
puts $out "worst\t$worst_slack"
foreach end $misses {
  set path [$end path]
  set to [get_full_name [$path pin]]
  set from [get_full_name [[$path start_path] pin]]
  puts $out [join [list miss $to $from [sta::time_sta_ui [$end slack]]] \t]
}
close $out
file rename -force $output.new $output
puts [format "own: mode %s at %s, worst hold slack %.1f ps, %d endpoints miss" $mode $corner $worst_slack [llength $misses]]
puts "own: wrote $output"
