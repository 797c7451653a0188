# Shared steps of the functional ECO

# read a routed database at both corners, as the routed stages do, in both modes or in func
proc eco_open {path {modes {func shift}}} {
  puts "eco: reading $path"
  define_corners slow fast
  read_db $path
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(SDC_FILE)
  set ::eco_fast_scenes fast
  if {"shift" in $modes} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    lappend ::eco_fast_scenes shift_fast
  }
  set_mode func
}

# route signals and clocks on the layers of the flow
proc eco_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}

# name of a register in the database, whose brackets are escaped
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc eco_is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc eco_is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# place, orientation, master and state of every cell but fill
proc eco_cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# the pins of every signal net, and the shape of its wire
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_net_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# read a list of names, one a line, with comments
proc eco_read_list {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex $line 0]
  }
  close $file
  return $names
}

proc eco_nets_of_pins {pins} {
  set nets {}
  foreach name $pins {
    set pin [get_pins $name]
    if {$pin eq ""} { error "eco: no pin $name" }
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  return [lsort -unique $nets]
}

# hold every net and cell but the given nets and the cells on them
# Repair can then only add cells on those nets, and resizes or moves nothing else.
proc eco_hold_only_nets {nets} {
  set ::eco_held {}
  set free [dict create]
  foreach name $nets { dict set free $name 1 }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $free [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend ::eco_held $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend ::eco_held $inst
  }
  return [llength $::eco_held]
}

proc eco_release_nets {} {
  foreach object $::eco_held { $object setDoNotTouch 0 }
  set ::eco_held {}
}

# print the worst hold slack at each pin in the fast scenes
proc eco_report_pins {when pins} {
  set worst ""
  foreach name $pins {
    foreach scene $::eco_fast_scenes {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -scenes $scene] 0]
      if {$path eq ""} continue
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set where "$name ($scene)" }
    }
  }
  if {$worst eq ""} { error "eco: no hold path to the listed pins" }
  puts [format "eco: worst hold slack at the listed pins %s %.1f ps, at %s" $when $worst $where]
}

# legalize the cells that are not start cells, each start cell locked where it stands
proc eco_legalize {start_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect
}

# count what a step has done against the start, and note it in the step table
proc eco_step_record {name began start_cells} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell [$inst getName]
    dict set present $cell 1
    if {![dict exists $start_cells $cell]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $cell] x y orient was
    if {$was ne [$master getName]} { incr resized }
    if {[list $x $y] ne [$inst getLocation]} { incr moved }
  }
  set removed 0
  dict for {cell place} $start_cells {
    if {![dict exists $present $cell]} { incr removed }
  }
  set seconds [expr {[clock seconds] - $began}]
  puts "eco: $name: $added cells added, $removed removed, $resized resized and $moved moved since the start, $seconds s"
  if {$moved > 0} { error "eco: $moved start cells moved" }
  set file [open $::env(ECO_DIR)/eco_steps.tsv a]
  puts $file [join [list $name $added $removed $resized $moved $seconds] \t]
  close $file
}

# read the cone file of the new netlist
proc eco_read_cone {path} {
  set cone [dict create registers {} cells {} ports {} sources {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
      register - cell {
        set pins [dict create]
        foreach pair [lrange $fields 3 end] {
          set cut [string first = $pair]
          dict set pins [string range $pair 0 [expr {$cut - 1}]] [string range $pair [expr {$cut + 1}] end]
        }
        dict lappend cone [lindex $fields 0]s [list [lindex $fields 1] [lindex $fields 2] $pins]
      }
      port { dict lappend cone ports [lindex $fields 1] }
      source { dict lappend cone sources [lrange $fields 1 3] }
      default { error "eco: cannot read the cone line: $line" }
    }
  }
  close $file
  puts "eco: cone of [llength [dict get $cone cells]] gates into [llength [dict get $cone registers]] registers"
  return $cone
}

# the net behind the buffer of an input port
proc eco_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set loads [lmap iterm [[$bterm getNet] getITerms] { if {[eco_is_output $iterm]} continue; set iterm }]
  if {[llength $loads] != 1} { error "eco: port $port has [llength $loads] loads, not its buffer alone" }
  set buffer [[lindex $loads 0] getInst]
  if {![$buffer isDoNotTouch]} { error "eco: the load of port $port, [$buffer getName], is not a kept port buffer" }
  foreach iterm [$buffer getITerms] {
    if {[eco_is_output $iterm]} { return [$iterm getNet] }
  }
  error "eco: the buffer of port $port drives nothing"
}

# copy the cone into the database and sweep the gates that it leaves dead
proc eco_apply_cone {cone} {
  set block [ord::get_db_block]
  set prefix $::env(ECO_CELL_PREFIX)
  set nets [dict create]
  set new_registers {}
  set changed_registers {}
  set cone_registers [dict create]
  foreach entry [dict get $cone registers] {
    lassign $entry name master pins
    dict set cone_registers $name 1
    set inst [$block findInst [eco_db_name $name]]
    if {$inst eq "NULL"} { lappend new_registers $entry } else { lappend changed_registers [list $inst {*}$entry] }
  }
  puts "eco: [llength $changed_registers] registers change their data input, [llength $new_registers] are new"

  # map the cone's port inputs to the nets behind the kept input buffers
  foreach port [dict get $cone ports] {
    dict set nets $port [eco_port_net $port]
  }

  # map its other inputs to the outputs of the registers in the database
  foreach source [dict get $cone sources] {
    lassign $source net register pin
    if {[dict exists $cone_registers $register] && [$block findInst [eco_db_name $register]] eq "NULL"} continue
    set inst [$block findInst [eco_db_name $register]]
    if {$inst eq "NULL"} { error "eco: the cone reads $register, which the database lacks" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $register has no net on $pin" }
    dict set nets $net [$iterm getNet]
  }

  # make a net for every output inside the cone and of the new registers
  set count 0
  foreach entry [concat [dict get $cone cells] $new_registers] {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    dict for {pin net} $pins {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
      if {[$mterm getIoType] ne "OUTPUT"} continue
      if {[dict exists $nets $net]} { error "eco: net $net of the cone has two drivers" }
      dict set nets $net [odb::dbNet_create $block ${prefix}net_[incr count]]
    }
  }

  # cut the old data inputs, and take out the registers that the new RTL lacks
  set dead {}
  foreach entry $changed_registers {
    set iterm [[lindex $entry 0] findITerm D]
    lappend dead [$iterm getNet]
    $iterm disconnect
  }
  set removed {}
  foreach inst [$block getInsts] {
    set name [eco_plain_name [$inst getName]]
    if {![eco_is_register [$inst getMaster]] || [dict exists $cone_registers $name]} continue
    set matched 0
    foreach pattern $::env(ECO_REGISTERS) { if {[string match $pattern $name]} { set matched 1 } }
    if {$matched} { lappend removed $inst }
  }
  foreach inst $removed {
    puts "eco: removing the register [$inst getName]"
    eco_unstitch $inst
    foreach iterm [$inst getITerms] {
      if {![eco_is_signal $iterm] || [$iterm getNet] eq "NULL"} continue
      lappend dead [$iterm getNet]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }

  # build the cone's gates and the new scan flops
  set count 0
  foreach entry [dict get $cone cells] {
    lassign $entry name master_name pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}[incr count]]
    eco_connect $inst $pins $nets
  }
  foreach entry $new_registers {
    lassign $entry name master_name pins
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      error "eco: no scan twin for $name ($master_name)"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_db_name $name]]
    eco_connect $inst [dict filter $pins key D QN] $nets
  }
  foreach entry $changed_registers {
    lassign $entry inst name master_name pins
    eco_connect $inst [dict filter $pins key D] $nets
  }
  global_connect

  # sweep the gates that now drive nothing
  set swept [eco_sweep $dead]
  puts "eco: $swept dead gates removed, [llength $removed] registers removed"
  return $swept
}

# connect the pins of an instance to the mapped nets
proc eco_connect {inst pins nets} {
  dict for {pin net} $pins {
    if {$pin eq "CLK"} continue
    if {![dict exists $nets $net]} { error "eco: net $net of the cone is not mapped" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    $iterm connect [dict get $nets $net]
  }
}

# take a flop out of its scan chain, joining its neighbours
proc eco_unstitch {inst} {
  set in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    $iterm disconnect
    $iterm connect $in
    puts "eco: [[$iterm getInst] getName] now shifts from the chain before [$inst getName]"
  }
}

# remove every gate whose outputs have no load, starting from the given nets
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  set file [open $::env(ECO_DIR)/eco_removed.txt w]
  puts $file "# cells removed as dead by the ECO"
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}] || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[eco_is_output $iterm]} { set driver [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [eco_is_register $master] || [$master isBlock] || [$net getSigType] eq "CLOCK"} continue
    set outputs_loaded 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {![eco_is_signal $iterm] || [$iterm getNet] eq "NULL"} continue
      if {[eco_is_output $iterm]} {
        foreach other [[$iterm getNet] getITerms] { if {![eco_is_output $other]} { set outputs_loaded 1 } }
        if {[llength [[$iterm getNet] getBTerms]] > 0} { set outputs_loaded 1 }
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {$outputs_loaded} continue
    puts $file "[$driver getName]\t[$master getName]"
    odb::dbInst_destroy $driver
    incr removed
    lappend nets $net {*}$inputs
  }
  close $file
  return $removed
}

# place each new cell at the mean of the cells that it connects to, then legalize
# Nets of over ECO_PLACE_FANOUT pins, such as resets and clocks, do not pull.
proc eco_place_new_cells {start_cells} {
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} { lappend new $inst }
  }
  set places [dict create]
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $::env(ECO_PLACE_FANOUT)} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {[dict exists $places [$cell getName]]} {
            lassign [dict get $places [$cell getName]] x y
          } elseif {[dict exists $start_cells [$cell getName]]} {
            set x [expr {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2}]
            set y [expr {([[$cell getBBox] yMin] + [[$cell getBBox] yMax]) / 2}]
          } else continue
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} continue
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  foreach inst $new {
    if {![dict exists $places [$inst getName]]} { error "eco: [$inst getName] connects to nothing placed" }
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $new] new cells placed beside the cells they connect to"
}

# new flops of the patch
proc eco_new_flops {start_cells} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [eco_is_register [$inst getMaster]]} { lappend flops $inst }
  }
  return $flops
}

proc eco_centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc eco_distance {inst point} {
  set box [$inst getBBox]
  lassign $point x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# the start register nearest a point among those whose names match a pattern
proc eco_nearest_register {pattern point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [eco_plain_name [$inst getName]]] || ![eco_is_register [$inst getMaster]]} continue
    set distance [eco_distance $inst $point]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "eco: no register matches $pattern" }
  return $best
}

# clock the new flops through one buffer of the leaf driver's cell, on its input net
# A leaf of the nearest configuration registers would take all the new clock pins on top
# of its own, which slows its slew and moves every sink on it later.
proc eco_clock_new_flops {flops} {
  set block [ord::get_db_block]
  set centre [eco_centre $flops]
  set neighbour [eco_nearest_register $::env(ECO_CLOCK_NEIGHBOURS) $centre]
  set leaf_net [[$neighbour findITerm CLK] getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[eco_is_output $iterm]} { set leaf [$iterm getInst] }
  }
  if {$leaf eq ""} { error "eco: the clock of [$neighbour getName] has no driver" }
  set input ""
  foreach iterm [$leaf getITerms] {
    if {[eco_is_signal $iterm] && ![eco_is_output $iterm]} { set input [$iterm getNet] }
  }
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master $::env(ECO_CELL_PREFIX)clock_buffer]
  set net [odb::dbNet_create $block $::env(ECO_CELL_PREFIX)clock]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {![eco_is_signal $iterm]} continue
    if {[eco_is_output $iterm]} { $iterm connect $net } else { $iterm connect $input }
  }
  foreach flop $flops { [$flop findITerm CLK] connect $net }
  lassign $centre x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: [llength $flops] new flops on [$buffer getName] ([$master getName]), beside the leaf [$leaf getName] of [$neighbour getName], which keeps its [expr {[llength [$leaf_net getITerms]] - 1}] sinks"
  global_connect
}

# stitch the new flops into the chain after the nearest parser flop, and give them scan enable
proc eco_stitch_new_flops {flops} {
  set block [ord::get_db_block]
  set centre [eco_centre $flops]
  set before [eco_nearest_register $::env(ECO_CHAIN_NEIGHBOURS) $centre]
  set after ""
  foreach iterm [[[$before findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set after $iterm }
  }
  if {$after eq ""} { error "eco: [$before getName] does not drive a scan input directly" }
  set chain_net [$after getNet]

  # order the flops by nearest neighbour from the flop before them
  set order {}
  set left $flops
  set here [eco_centre [list $before]]
  while {[llength $left] > 0} {
    set best ""
    foreach flop $left {
      set distance [eco_distance $flop $here]
      if {$best eq "" || $distance < $best_distance} { set best $flop; set best_distance $distance }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [eco_centre [list $best]]
  }

  # splice them in between the flop before and the one after
  $after disconnect
  set net $chain_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $after connect $net
  puts "eco: [llength $order] new flops stitched after [$before getName], ahead of [[$after getInst] getName]"

  # scan enable from the nearest buffer of scan_en
  set best ""
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![eco_is_register [$inst getMaster]]} continue
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set net [$enable getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![eco_is_output $iterm]} continue
      set distance [eco_distance [$iterm getInst] $centre]
      if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "eco: no scan enable buffer found" }
  foreach flop $flops { [$flop findITerm SE] connect $best }
  puts "eco: scan enable of the new flops from [$best getName]"
}

# route again every net whose pins changed, and count the nets that the router moved
proc eco_route_changes {before_pins step} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [eco_net_pins] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/${step}_congestion.rpt
  detailed_route -output_drc $::env(ECO_DIR)/${step}_drc.rpt -droute_end_iter 64 -verbose 1
  set rerouted 0
  set after [eco_net_wires]
  dict for {name wire} $after {
    if {[dict exists $::eco_start_wires $name] && [dict get $::eco_start_wires $name] eq $wire} continue
    incr rerouted
  }
  puts "eco: $rerouted nets have other wires than at the start, $touched of them had other pins"
  set file [open $::env(ECO_DIR)/eco_nets.tsv a]
  puts $file [join [list $step $touched $rerouted] \t]
  close $file
}

# keep the start's places and wires for the later steps
proc eco_write_dict {path table} {
  set file [open $path w]
  dict for {key value} $table { puts $file [join [concat [list $key] $value] \t] }
  close $file
}

proc eco_read_dict {path} {
  set table [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  return $table
}

# list the cells that the ECO added, for the picture and the later steps
proc eco_write_new_cells {start_cells} {
  set file [open $::env(ECO_DIR)/eco_new_cells.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $start_cells [$inst getName]]} continue
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $file
}

# nets that touch a cell added since the start
proc eco_new_cell_nets {start_cells} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[eco_is_signal $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}
