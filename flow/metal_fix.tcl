# Metal-only fix of the port's LLR range

source [file join [file dirname [info script]] common.tcl]

# read the routed design at both corners and in both modes
define_corners slow fast
read_db $::env(METAL_START)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(METAL_DIR)

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "fix: no cell $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "fix: [$inst getName]/$pin is on no net" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

# net ahead of any buffers that repair put on it
proc unbuffered {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
    set driver [driver_of $net]
  }
  return $net
}

# find the register's bits and the nets of its loaded value
# For every bit k the offered beat reaches the next-state gate of beat_data[k] from the
# slot register's QN through an inverter (true value s_k). Bit 0 comes through the
# replacement-beat multiplexer instead, whose output is the loaded value of bit 0.
# Repair may have put buffers on any of these nets, so each is followed back over them.
set register $::env(METAL_REGISTER)
set source $::env(METAL_SOURCE)
set bits [dict create]
for {set k 0} {$k < 40} {incr k} {
  set flop [find_cell "${register}\[$k\]\$_DFFE_PP_"]
  set slot [find_cell "${source}\[$k\]\$_DFFE_PP_"]
  set slot_qn [pin_net $slot QN]

  # step back over hold buffers between the next-state gate and D
  set gate [[driver_of [unbuffered [pin_net $flop D]]] getInst]
  set loaded ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [unbuffered [$iterm getNet]]]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [unbuffered [$input getNet]] eq $slot_qn} {
        if {$k > 0 && ![is_inverter $cell]} continue
        lappend loaded $iterm
      }
    }
  }
  # Synthesis may tie two inputs of the gate to the loaded value, and both move with it.
  set values [lsort -unique [lmap iterm $loaded {$iterm getNet}]]
  if {[llength $values] != 1} {
    error "fix: bit $k of $register takes the offered value on [llength $values] nets"
  }
  set value [lindex $values 0]
  dict set bits $k [dict create gate $gate pins $loaded value $value inverted $slot_qn]
  puts "fix: bit $k loads [$value getName] on [$gate getName]/[join [lmap iterm $loaded {[$iterm getMTerm] getName}] ,]"
}

# inputs on a net and behind the buffers that it drives
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# take the true replacement-beat flag, an inverter output of front_pending's QN
set front_qn [pin_net [find_cell $::env(METAL_FRONT)] QN]
set front ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [buffered_loads $front_qn]] {
  if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
    set front [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$front eq ""} { error "fix: no inverter of $::env(METAL_FRONT)/QN" }
puts "fix: front_pending true on [$front getName]"

# list the free spares by group
# A spare is free while every input sits on a tie of its group and its output drives
# nothing.
set prefix $::env(SPARE_PREFIX)
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${prefix}_g(\\d+)_" $name -> group]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set free 0 }
      continue
    }
    if {$net eq "NULL"} { set free 0; continue }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set free 0 }
  }
  if {!$free} continue
  regsub {_ASAP7.*} $master {} type
  regsub {x[0-9p]+f?$} $type {} type
  dict lappend spares $group [list $type $inst]
}
puts "fix: [dict size $spares] spare groups"

# recipes, by the role of each gate
# A: a NOR of bits 3 and 2, NAND2, an inverter and OAI21. B: two NORs, an inverter and
# AO22. C, for field 0, adds a NOR that holds the term off during a replacement beat,
# where the loaded bit 0 is the marker and not the slot's bit. A NOR is a NOR2, or AOI21
# or AOI22 with inputs joined.
set nor_types {NOR2 AOI21 AOI22}
set recipes [dict create \
  A [list upper $nor_types any NAND2 low INV value OAI21] \
  B [list upper $nor_types any INV none $nor_types value AO22] \
  C [list top $nor_types upper $nor_types any INV none $nor_types value AO22]]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# take the nearest free spare for each role, the value gate first
proc choose {free anchor roles} {
  set taken [dict create]
  set worst 0
  set order [concat [lrange $roles end-1 end] [lrange $roles 0 end-2]]
  foreach {role types} $order {
    set best ""
    dict for {name entry} $free {
      lassign $entry type place
      if {$type ni $types} continue
      set far [distance $anchor $place]
      if {$best eq "" || $far < [lindex $best 0] || ($far == [lindex $best 0] && $name < [lindex $best 1])} {
        set best [list $far $name]
      }
    }
    if {$best eq ""} { return "" }
    lassign $best far name
    dict set taken $role $name
    dict unset free $name
    if {$far > $worst} { set worst $far }
  }
  return [list $worst $taken $free]
}

set free [dict create]
dict for {group entries} $spares {
  foreach entry $entries {
    lassign $entry type inst
    dict set free [$inst getName] [list $type [centre $inst]]
  }
}

# take each field's gates, nearest first
# A group's one OAI21 and one AO22 serve two fields, and the eight fields need 13 NORs
# where four groups hold 12, so field 0 and the even fields take B or C and the odd
# fields A.
set fields {}
for {set i 0} {$i < 8} {incr i} {
  set anchor [centre [dict get $bits [expr {5 * $i}] gate]]
  set recipe [expr {$i == 0 ? "C" : ($i % 2 ? "A" : "B")}]
  set choice [choose $free $anchor [dict get $recipes $recipe]]
  if {$choice eq ""} { error "fix: no spares left for field $i" }
  lassign $choice far taken free
  set cells [dict map {role name} $taken { $block findInst $name }]
  lappend fields [list $i $recipe $cells $anchor]
  puts [format "fix: field %d takes recipe %s, its farthest gate %.1f um from the register's gate" $i $recipe \
    [expr {double($far) / $dbu}]]
}

# record every net's pins and wire before the edits
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before_pins [net_pins]

# open the incremental route and cut the taken spares from their ties
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

set used [open $out/used_spares.txt w]
puts $used "# spares that the metal-only fix takes, one name a line, written by flow/metal_fix.tcl"
set table [open $out/used_spares.tsv w]
puts $table "field\trecipe\trole\tgroup\tspare\tmaster\tdistance_um"
foreach field $fields {
  lassign $field i recipe cells anchor
  dict for {role inst} $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
    }
    puts $used [$inst getName]
    regexp "^${prefix}_g(\\d+)_" [$inst getName] -> group
    puts $table [join [list $i $recipe $role $group [$inst getName] [[$inst getMaster] getName] \
      [format %.1f [expr {double([distance $anchor [centre $inst]]) / $dbu}]]] \t]
  }
}
close $used
close $table

# wire the fields
proc hook {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

proc hook_nor {inst a b out} {
  switch -glob [[$inst getMaster] getName] {
    NOR2* { hook $inst [list A $a B $b Y $out] }
    AOI21* { hook $inst [list A1 $a A2 $a B $b Y $out] }
    AOI22* { hook $inst [list A1 $a A2 $a B1 $b B2 $b Y $out] }
    default { error "fix: [$inst getName] is no NOR" }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::env(METAL_NET)_$name]
  $net setSigType SIGNAL
  return $net
}

foreach field $fields {
  lassign $field i recipe cells anchor
  set base [expr {5 * $i}]
  foreach offset {0 1 2 3 4} {
    set true($offset) [dict get $bits [expr {$base + $offset}] value]
    set inverted($offset) [dict get $bits [expr {$base + $offset}] inverted]
  }
  set targets [dict get $bits $base pins]
  set result [new_net f${i}_value]
  set upper [new_net f${i}_upper]
  set any [new_net f${i}_any]
  hook_nor [dict get $cells upper] $true(3) $true(2) $upper
  if {$recipe eq "A"} {
    set low [new_net f${i}_low]
    hook [dict get $cells any] [list A $upper B $inverted(1) Y $any]
    hook [dict get $cells low] [list A $true(0) Y $low]
    hook [dict get $cells value] [list A1 $inverted(4) A2 $any B $low Y $result]
  } else {
    set top $true(4)
    if {$recipe eq "C"} {
      set top [new_net f${i}_top]
      hook_nor [dict get $cells top] $inverted(4) $front $top
    }
    set none [new_net f${i}_none]
    hook [dict get $cells any] [list A $upper Y $any]
    hook_nor [dict get $cells none] $any $true(1) $none
    hook [dict get $cells value] [list A1 $top A2 $none B1 $true(0) B2 $true(0) Y $result]
  }
  dict for {role inst} $cells { $inst setDoNotTouch 1 }
  foreach target $targets {
    $target disconnect
    $target connect $result
    puts "fix: field $i drives [[$target getInst] getName]/[[$target getMTerm] getName] from [$result getName]"
  }
}

# route every net whose pins changed
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend touched $name
}
set file [open $out/changed_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
puts "fix: [llength $touched] nets changed their pins"
global_route -end_incremental -congestion_report_file $out/7_1_fix_congestion.rpt
detailed_route -output_drc $out/7_1_fix_drc.rpt -droute_end_iter 64 -verbose 1

puts "fix: writing $out/7_1_fix"
write_db $out/7_1_fix.odb
write_def $out/7_1_fix.def

# time the changed paths on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $out/7_1_fix_timing.txt w]
foreach field $fields {
  lassign $field i
  foreach {delay scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -through [get_nets $::env(METAL_NET)_f${i}_value] \
      -scenes $scene] 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts $report [format "field %d %s %s %.1f ps" $i $delay $scene $slack]
    puts [format "fix: field %d %s slack at %s through the fix %.1f ps" $i $delay $scene $slack]
  }
}
close $report
report_worst_slack -max
report_worst_slack -min
