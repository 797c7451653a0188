# Setup slack of register enables

# give an object's full name without escapes
proc enable_slack_full_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# Walk back from a D pin through buffers, inverters and delay cells to the
# cell that holds the load-enable mux.
proc enable_slack_mux {d_pin} {
  set pin $d_pin
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set instance [$driver instance]
    set inputs {}
    foreach candidate [get_pins -quiet -of_objects $instance] {
      if {[get_property $candidate direction] eq "input"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return $instance
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# read the bank list
# This script is sourced into a session that already holds the design, its parasitics and
# the functional constraints. Each line of the list holds a PATTERN, which globs a
# register's base name in the flat netlist, and an ENTRY_WIDTH, which splits a flattened
# array into entries (0 keeps the bank whole).
set spec_file [open $bank_spec]
set patterns {}
while {[gets $spec_file line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend patterns [lindex $line 0] [lindex $line 1]
}
close $spec_file

# group the registers by bank and entry
set groups [dict create]
foreach instance [sta::network_leaf_instances] {
  set name [enable_slack_full_name $instance]
  if {![regexp {^(.*[^\]])((?:\[[0-9]+\])+)\$_} $name -> base indices]} {
    continue
  }
  foreach {pattern width} $patterns {
    if {![string match $pattern $base]} {
      continue
    }
    set numbers [regexp -all -inline {[0-9]+} $indices]
    if {[llength $numbers] > 1} {
      set entry [lindex $numbers 0]
    } elseif {$width > 0} {
      set entry [expr {[lindex $numbers 0] / $width}]
    } else {
      set entry -
    }
    dict lappend groups [list $base $entry] $instance
    break
  }
}
puts "enable slack: [dict size $groups] register groups"

# time each group through the pins its flops share
set table [open $slack_table w]
puts $table "bank\tentry\tbits\tenable_pins\tslack_ps\tstartpoint\tthrough"
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key base entry
  set flops [dict get $groups $key]
  set d_pins {}
  set counts [dict create]
  set pins_of_net [dict create]
  foreach flop $flops {
    set d_pin [get_pins -quiet -of_objects $flop -filter "name == D"]
    if {$d_pin eq ""} {
      continue
    }
    lappend d_pins $d_pin
    set own_nets {}
    foreach pin [get_pins -quiet -of_objects $flop] {
      if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
        lappend own_nets [get_full_name [$pin net]]
      }
    }
    set mux [enable_slack_mux $d_pin]
    if {$mux eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $mux] {
      if {[get_property $pin direction] ne "input" || [$pin net] eq "NULL"} {
        continue
      }
      set net [get_full_name [$pin net]]
      if {$net in $own_nets} {
        continue
      }
      dict incr counts $net
      dict lappend pins_of_net $net $pin
    }
  }

  # A net on the muxes of two or more bits of one entry is its enable. Data
  # bits reach each mux of an entry on a net of their own.
  set through {}
  if {[llength $flops] > 1} {
    dict for {net count} $counts {
      if {$count >= 2} {
        lappend through {*}[dict get $pins_of_net $net]
      }
    }
  }
  set slack NA
  set start NA
  set via NA
  if {[llength $through] > 0 && [llength $d_pins] > 0} {
    set ends [find_timing_paths -path_delay max -through $through -to $d_pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] > 0} {
      set end [lindex $ends 0]
      set slack [format %.1f [expr {[$end slack] * 1e12}]]
      set start [enable_slack_full_name [get_property $end startpoint]]
      catch {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[lsearch -exact $through $pin] >= 0} {
            set via [enable_slack_full_name $pin]
          }
        }
      }
    }
  }
  puts $table [join [list $base $entry [llength $flops] [llength $through] $slack $start $via] \t]
  flush $table
}
close $table
puts "enable slack: wrote $slack_table"
