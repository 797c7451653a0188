# Port slacks of the routed netlist or of the timing model

source flow/views_common.tcl
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set constraints $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)
set views $::env(VIEWS_DIR)

# read the block's port list from the final netlist
proc port_declarations {netlist} {
  set in [open $netlist]
  set header ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      append header $line \n
    } elseif {$header ne "" && [string trim $line] eq ""} {
      break
    }
  }
  close $in
  if {$header eq ""} { error "views: no ports in $netlist" }
  return $header
}

# write a top that holds the model as its one instance
proc write_wrapper {netlist path} {
  set declarations [port_declarations $netlist]
  set names {}
  foreach line [split [string trim $declarations] \n] { lappend names [lindex [string trim $line " ;"] end] }
  set connections [lmap name $names { format ".%s(%s)" $name $name }]
  set out [open $path w]
  puts $out "module itd_wrapper ([join $names {, }]);"
  puts -nonewline $out $declarations
  puts $out "  itd block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

# keep the constraints that name only ports, clocks and libraries
# Statements that reach into the netlist are left out, and with them every statement that
# uses a variable they set, because an empty object list would widen an exception to the
# whole design.
proc port_constraints {path} {
  set in [open $path]
  set statements {}
  set statement ""
  foreach line [split [read $in] \n] {
    append statement $line \n
    if {[info complete $statement]} {
      if {[string trim $statement] ne "" && ![string match "#*" [string trim $statement]]} {
        lappend statements $statement
      }
      set statement ""
    }
  }
  close $in
  set inside {get_cells get_pins get_nets all_registers}
  set tainted {}
  set dropped {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach statement $statements {
      if {$statement in $dropped} continue
      set drop 0
      foreach word $inside { if {[string first $word $statement] >= 0} { set drop 1 } }
      foreach name $tainted {
        if {[regexp "\\\$$name\\M|\\m(set|lappend)\\s+$name\\M" $statement]} { set drop 1 }
      }
      if {$drop} {
        lappend dropped $statement
        foreach {match name} [regexp -all -inline {\m(?:set|lappend|foreach)\s+(\w+)} $statement] {
          if {$name ni $tainted} { lappend tainted $name }
        }
        set changed 1
      }
    }
  }
  set kept [lmap statement $statements { expr {$statement in $dropped ? [continue] : $statement} }]
  puts "views: [llength $kept] statements of $path kept, [llength $dropped] reach into the netlist"
  return $kept
}

# The netlist is read from the hand-off Verilog, not the database, so that the netlist and
# the SPEF are checked together as an integrator reads them.
if {$design eq "netlist"} {
  read_corner_libraries $corner
  read_verilog $views/itd.v
  link_design itd
  read_spef $views/itd.spef
  read_sdc $constraints
  read_spef $views/itd.spef
} elseif {$design eq "model"} {
  read_corner_libraries $corner
  set model $::env(VIEWS_MODEL)
  read_liberty $model
  set wrapper [file rootname $output]_wrapper.v
  write_wrapper $views/itd.v $wrapper
  read_verilog $wrapper
  link_design itd_wrapper

  # The model's delays are written without derates and its checks with them, so the
  # constraints' derates apply to it as they do to the netlist's cells.
  foreach statement [port_constraints $constraints] { uplevel #0 $statement }
} else {
  error "views: VIEWS_DESIGN is netlist or model, not $design"
}
write_port_slacks $output
