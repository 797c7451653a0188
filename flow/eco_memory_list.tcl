# Memory inputs under the hold margin on the sign-off's parasitics

source [file join [file dirname [info script]] common.tcl]

# read one mode at the fast corner alone, as sign-off times it
# A session with several corners or modes mixes their clock latencies.
set mode $::env(ECO_MODE)
foreach lib $::env(FAST_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_START)
read_spef $::env(ECO_SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# list the memories' masters
set memories {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend memories [$master getName] }
  }
}

# find every memory input under the margin
set below [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_MEMORY_MARGIN)] {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port]} continue
  if {[get_property [get_property $pin instance] ref_name] ni $memories} continue
  dict set below [get_full_name $pin] [sta::time_sta_ui [$end slack]]
}

# write them with their slack, worst first
set output $::env(ECO_MEMORY_PINS).$mode
set out [open $output.new w]
foreach {name slack} [lsort -real -stride 2 -index 1 $below] {
  puts $out [format "%s\t%.2f\t%s" $name $slack $mode]
}
close $out
file rename -force $output.new $output
puts "eco: [dict size $below] memory inputs under $::env(ECO_MEMORY_MARGIN) ps in mode $mode, written to $output"
