# Shared steps of the flow stages

# read the slow corner libraries and the wire values
proc read_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# read the kit's views for a fresh netlist
proc read_design_inputs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_libraries
}

# find the scan flop that replaces a plain flop
# The twin keeps the flop's drive and threshold. Cells that stay as they are, including
# the two synchronizer stages of each sync_cell, give an empty string.
proc scan_twin {inst} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    return ""
  }
  if {[regexp {\.stage[12]\$} [string map {\\ ""} [$inst getName]]]} { return "" }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "no scan twin SDFHx${drive}_ASAP7_75t_$vt in the libraries" }
  return $master
}

# open the database that an earlier stage wrote
proc read_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_libraries
}

# write a stage's database and its DEF
proc write_stage {name} {
  puts "flow: writing $::env(RESULTS_DIR)/$name"
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# report setup WNS and TNS per clock, and the worst path into each unit
proc report_timing_by_clock_and_unit {report} {
  set out [open $report w]
  puts $out [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} { set worst "none" } else { set worst [format %.1f $worst] }
    puts $out [format "%-10s %10s %12.1f %10d" $name $worst $total $failing]
    puts [format "timing: %-8s WNS %s ps, TNS %.1f ps, %d failing endpoints" $name $worst $total $failing]
  }

  # worst setup path into each unit, by the unit of its endpoint
  puts $out "\n[format "%-34s %9s  %s" unit "slack" "from -> to"]"
  set seen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 20000 -sort_by_slack] {
    set to [get_full_name [[$end path] pin]]
    set unit top
    regexp {^(g_engine\[\d+\]\.u_trellis_engine|u_[a-z_]+)\.} $to -> unit
    if {[dict exists $seen $unit]} continue
    dict set seen $unit 1
    set from [get_full_name [[[$end path] start_path] pin]]
    puts $out [format "%-34s %9.1f  %s -> %s" $unit [sta::time_sta_ui [$end slack]] $from $to]
  }
  close $out
}

# repair slew and load with scan_en free
# Case analysis holds scan_en in both modes, which hides the slew of its tree from the
# repair, while the sign-off times that slew all the same. The tree also reaches every
# clock gate's test enable. The case analysis comes back after the repair.
proc repair_design_with_scan_enable {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design {*}$args
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
}
