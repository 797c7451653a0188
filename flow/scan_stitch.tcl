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

# give each domain its chains: 0 to 5 det_clk, 6 fab_clk, 7 adc_clk
set plan [list det_clk {0 1 2 3 4 5} fab_clk {6} adc_clk {7}]

# order flops as a U: up the west half of their strip, down the east half
# Both ends of a chain then lie near the south edge, where the scan pins are.
proc chain_order {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$x < $middle} { lappend west [list $y $x $inst] } else { lappend east [list $y $x $inst] }
  }
  set up [lmap entry [lsort -integer -index 0 $west] { lindex $entry 2 }]
  set down [lmap entry [lsort -integer -decreasing -index 0 $east] { lindex $entry 2 }]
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
  set xs [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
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
