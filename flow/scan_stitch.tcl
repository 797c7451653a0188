# Scan chains stitched by location

set block [ord::get_db_block]

# sort the scan flops by the functional clock that reaches them
set flops [dict create det_clk {} fab_clk {} adc_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $flops [lindex $clocks 0]]} {
    error "scan: [$inst getName] is clocked by {$clocks}"
  }
  dict lappend flops [lindex $clocks 0] $inst
}

# place each gated flop at the centre of its gate's flops
# The flops of one clock gate then follow one another in their chain. Their clocks arrive
# together, where two flops of different gates can differ by some tens of picoseconds at
# the fast corner, which the short shift path from one to the next cannot cover.
set centres [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  set members {}
  set x 0
  set y 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lappend members [$term getInst]
    lassign [[$term getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  if {[llength $members] == 0} continue
  set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  foreach member $members { dict set centres $member $centre }
}
proc stitch_place {inst} {
  if {[dict exists $::centres $inst]} { return [dict get $::centres $inst] }
  return [$inst getLocation]
}

# give each domain its chains: 0 to 5 det_clk, 6 fab_clk, 7 adc_clk
set plan [list det_clk {0 1 2 3 4 5} fab_clk {6} adc_clk {7}]

# order flops as a U: up the west half of their strip, down the east half
# Both ends of a chain then lie near the south edge, where the scan pins are.
proc chain_order {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [stitch_place $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    lassign [stitch_place $inst] x y
    lassign [$inst getLocation] own_x own_y
    set key [format "%09d %09d %09d %09d" $y $x $own_y $own_x]
    if {$x < $middle} { lappend west [list $key $inst] } else { lappend east [list $key $inst] }
  }
  set up [lmap entry [lsort -index 0 $west] { lindex $entry 1 }]
  set down [lmap entry [lsort -decreasing -index 0 $east] { lindex $entry 1 }]
  return [concat $up $down]
}

# take a port's net, making one where the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# take the net on a flop's QN, making one where it has none
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# remove the cells that drove a scan output before it was stitched
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] } else { return }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [lindex [lsearch -all -inline -not $inputs NULL] 0]
    if {$net eq ""} { set net NULL }
  }
}

foreach {domain chains} $plan {
  set insts [dict get $flops $domain]
  set xs [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [stitch_place $inst] 0] }]]
  set count [llength $chains]
  set size [expr {([llength $xs] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set strip [lmap entry [lrange $xs [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] { lindex $entry 0 }]
    if {[llength $strip] == 0} { error "scan: chain $chain of $domain has no flops" }
    set ordered [chain_order $strip]

    # link scan_in, each flop in turn, then scan_out
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead_drivers $old
    puts [format "scan: chain %d on %s, %d flops" $chain $domain [llength $ordered]]
  }
}
