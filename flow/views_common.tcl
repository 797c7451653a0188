# Common steps of the hand-off views

# read the libraries of one corner
# The typical libraries are the slow list with each _SS_ taken as _TT_. The memories have
# one typical view, which serves every corner.
proc read_corner_libraries {corner} {
  switch -- $corner {
    SS { set files $::env(SLOW_LIB_FILES) }
    FF { set files $::env(FAST_LIB_FILES) }
    TT { set files [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] }
    default { error "views: unknown corner $corner" }
  }
  foreach file $files {
    if {![file readable $file]} { error "views: no library $file" }
    read_liberty $file
  }
  puts "views: corner $corner, [llength $files] libraries"
}

# open the final database with one corner's libraries and the extracted wires
proc read_final_corner {corner} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_corner_libraries $corner
  read_spef $::env(VIEWS_DIR)/itd.spef
}

# write a text view with its own first line in place of the tool's header
proc write_with_title {path title} {
  set in [open $path]
  set lines [split [read -nonewline $in] \n]
  close $in
  set out [open $path.new w]
  puts $out $title
  foreach line $lines {
    if {[regexp {^\s*(#|/\*)?\s*generated-by:} $line]} continue
    puts $out $line
  }
  close $out
  file rename -force $path.new $path
}

# write the worst setup and hold slack of every port path
# A port without a timed path is written as none, so a path that one view loses shows.
proc write_port_slacks {path} {
  set out [open $path.new w]
  puts $out "# port\tdirection\tcheck\tslack_ps"
  set count 0
  foreach port [port_names [all_inputs -no_clocks]] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
      puts $out [join [list $port input $check [path_slack $ends]] \t]
      incr count
    }
  }
  foreach port [port_names [all_outputs]] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
      puts $out [join [list $port output $check [path_slack $ends]] \t]
      incr count
    }
  }
  close $out
  file rename -force $path.new $path
  puts "views: wrote $path, $count port checks"
}

proc path_slack {ends} {
  if {[llength $ends] == 0} { return none }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  if {abs($slack) > 1e20} { return none }
  return [format %.2f $slack]
}

proc port_names {ports} {
  set names {}
  foreach port $ports { lappend names [get_name $port] }
  return [lsort -dictionary $names]
}
