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

# find the register clock pins below each clock gate, through buffers and inverters
# A register below the smoother's gate counts as the smoother's, and one below any other
# gate as gated. The walk goes on through a gate below a gate, so such a register is the
# smoother's as well when the smoother's gate stands above.
proc clock_loads {net gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below $gate
          if {[regexp {^ICG} $master] && ![regexp {^u_offset_smoother} $gate]} { set below [$inst getName] }
          lappend found {*}[clock_loads [$output getNet] $below]
        }
      }
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName] $gate
    }
  }
  return $found
}
set gated [dict create]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  incr gate_count
  set gate_output [$inst findITerm GCLK]
  if {[$gate_output getNet] ne "NULL"} {
    dict for {pin gate} [clock_loads [$gate_output getNet] [$inst getName]] { dict set gated $pin $gate }
  }
}
set gated_pins [llength [lsearch -all -not -regexp [dict values $gated] {^u_offset_smoother}]]
puts "own: $gate_count clock gates, $gated_pins pins below inferred gates,\
  [expr {[dict size $gated] - $gated_pins}] below the smoother's"

# count the clock cells from a register clock pin back to its root mux
proc clock_depth {iterm} {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set cells 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "own: $pin has an open clock" }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { error "own: the clock of $pin has no cell driver" }
    set inst [$driver getInst]
    if {[string match *_clock_mux.* [$inst getName]]} { return $cells }
    incr cells
    set iterm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$iterm eq "NULL" || $cells > 64} { error "own: no root mux above $pin" }
  }
}

# write the early and late rise arrival at each register and memory clock pin
set out [open $output.new w]
puts $out "# clock arrivals of $database"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "wires\t$wires"
puts $out "unit\tps"
puts $out "gated_pins\t$gated_pins"
set depth_pins {}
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
    set full_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$master in $memories} {
      set kind macro
    } elseif {![dict exists $gated $key]} {
      set kind register
    } elseif {[regexp {^u_offset_smoother} [dict get $gated $key]]} {
      set kind smoother
    } else {
      set kind gated
    }
    if {$mode eq "func" && $name eq "det_clk" && [regexp {^g_engine\[0\]\.} $full_name]
        && $kind in {register gated} && ![dict exists $depth_pins $kind]} {
      dict set depth_pins $kind [list $full_name $iterm]
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [join [list sink $name $kind $full_name $early $late] \t]
    incr count
  }
  puts "own: $name reaches $count sinks"
}

# write the depth of one gated and one ungated register of the first engine
dict for {kind found} $depth_pins {
  lassign $found pin iterm
  set cells [clock_depth $iterm]
  puts $out [join [list depth $kind $pin $cells] \t]
  puts "own: $cells clock cells from the root mux to $kind $pin"
}
close $out
file rename -force $output.new $output
puts "own: wrote $output"
