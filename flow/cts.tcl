# Clock trees and timing repair

source [file join [file dirname [info script]] common.tcl]

# read the placed design at both corners and in both modes
define_corners slow fast
read_db $::env(RESULTS_DIR)/3_2_place.odb
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_WIRE_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# release the placement regions
# The engines and the write-back stages are placed now. Cells that the tree and the
# repairs add join no region and would be legalized outside them, far from their loads.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# put a buffer at every port
# buffer_ports leaves out the clock inputs and the ports under case analysis, and also an
# input that placement's repair already buffered, wherever that buffer stands. Each input
# that still meets logic directly, or only through a buffer away from its pin, gets its
# buffer by hand at the pin. An input that nothing reads gets none: a buffer there would
# drive nothing, and the bracketed name that it took from a bus bit did not match between
# the DEF and the parasitics.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set core [$block getCoreArea]
# A buffer more than 5 um from its pin is taken for a repair buffer, not a port buffer.
set reach [expr {round(5.0 * $dbu)}]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  set terms [$net getITerms]
  if {[llength $terms] == 0} continue
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  if {[llength $terms] == 1} {
    set load [[lindex $terms 0] getInst]
    lassign [$load getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {[regexp {^BUF} [[$load getMaster] getName]] && $distance <= $reach} continue
  }
  set cell $::env(PORT_BUFFER)
  if {[$port getName] in {det_clk fab_clk adc_clk scan_clk}} { set cell $::env(CLOCK_PORT_BUFFER) }
  set name [regsub -all {[][]} [$port getName] _]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${name}_port \
    -net_name ${name}_port -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "cts: port buffer at [$port getName]"
}

# keep the port buffers through the later repairs
# The repairs otherwise remove or resize a port buffer when they rebuffer its net, which
# left scan_en with three buffers a dozen microns from its pin.
set port_buffers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set terms [[$port getNet] getITerms]
  if {[llength $terms] == 1} { lappend port_buffers [[[lindex $terms 0] getInst] getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] input port buffers kept"

# set the root muxes at the middle of the south edge, in LVT
# Each mux takes its select inverter along. Placement pulls all three muxes towards the
# scan pins. det_clk and fab_clk must start side by side at the south edge centre. The
# adc_clk mux stands west of the det_clk mux, beside the scan_clk pin: placed at the
# adc_clk pin on the west edge, it put some 130 um of scan_clk wire ahead of the adc_clk
# tree alone, and its registers then came last in shift, 60 ps after the rest.
set step [expr {round(0.5 * $dbu)}]
foreach clock {det_clk fab_clk adc_clk} {
  set mux ""
  set buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} { set mux [$term getInst] }
  }
  $mux swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$mux getMaster] getName] _L]]
  set width [[$mux getMaster] getWidth]
  set y [$core yMin]
  switch $clock {
    det_clk { set x [expr {[[[$block findBTerm det_clk] getBBox] xMin] - $width - $step}] }
    fab_clk { set x [expr {[[[$block findBTerm fab_clk] getBBox] xMin] + $step}] }
    adc_clk { set x [expr {[lindex [$root_mux(det_clk) getLocation] 0] - $width - $step}] }
  }
  $mux setLocation $x $y
  if {$clock ne "adc_clk"} { $buffer setLocation $x $y }
  set wrapper [regsub {\.[^.]*$} [$mux getName] ""]
  foreach inst [$block getInsts] {
    if {[string first $wrapper. [$inst getName]] == 0} { $inst setLocation $x $y }
  }
  set root_mux($clock) $mux
  puts [format "cts: %s root %s at %.2f %.2f" $clock [$mux getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
detailed_placement

# take the memories off the clock while the tree is built
# Left on, the ten memories are balanced as macros apart from the registers, and every
# memory input then needs hold buffers. They are hung on the register tree once it
# stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  lappend memory_clocks $term [$term getNet]
  $term disconnect
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins set aside"

# list the nets of the inferred clock gates
# Each such gate drives its flops directly, as their leaf driver, so the tree builder
# takes its clock pin for a sink and builds nothing below it. The smoother's own gate
# keeps a tree below it.
proc inferred_gate {inst} {
  string match ICG*_ASAP7_75t_L [[$inst getMaster] getName]
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[inferred_gate $inst]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
puts "cts: [llength $gated_nets] gated nets left to their gates"

# build from the mux outputs
# The clock ports reach only their muxes a few microns away, and the scan clock serves
# shift alone, so those nets get no tree.
set_cts_config -skip_nets [concat [get_nets {det_clk fab_clk adc_clk scan_clk det_clk_port* fab_clk_port*
  adc_clk_port* scan_clk_port*}] [get_nets [lmap net $gated_nets {$net getName}]]]
puts "cts: building the clock trees"
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(RESULTS_DIR)/4_cts_tree.txt

# list the nets below a clock net that drive registers
# The search passes through buffers, inverters and inferred gates. A net that a gate
# drives is a leaf of its own, which only gated_leaves lists.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[inferred_gate $inst] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}
proc gated_leaves {net} {
  lmap leaf [clock_leaves $net] {expr {[lsearch -exact $::gated_nets $leaf] >= 0 ? $leaf : [continue]}}
}

# list the ungated leaves below a clock net
proc leaf_nets {net} {
  lmap leaf [clock_leaves $net] {expr {[lsearch -exact $::gated_nets $leaf] < 0 ? $leaf : [continue]}}
}

# hang each memory beside the nearest leaf of its own tree
# Each memory gets a buffer like that leaf's driver, fed from the same net, so the
# memory sees the clock at the latency of the registers around it and the leaf keeps
# its own load.
foreach {term net} $memory_clocks {
  set memory [[$term getInst] getName]
  set pin_x [[$term getBBox] xMin]
  set pin_y [[$term getBBox] yMin]
  set best ""
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      set box [$driver getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  $term connect [[$best findITerm A] getNet]
  insert_buffer -load_pins [get_pins $memory/clk] -buffer_cell [[$best getMaster] getName] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name ${memory}_clock -net_name ${memory}_clock
  puts [format "cts: %s beside %s, %.1f um away" $memory [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# buffer any register clock that got no tree
# The tree builder can leave a clock of a few registers on its root net, which then
# has no clock cell at all. A net of an inferred gate has its gate for leaf driver.
# Spare flops are skipped: their clock pins stand on their group's tie, which a buffer
# would take from the tie.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [inferred_gate $inst]} continue
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {[lsearch -exact $gated_nets $net] >= 0} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
      puts "cts: buffering [$net getName], which has no tree"
      insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
        -buffer_name [$net getName]_tree -net_name [$net getName]_tree
    }
  }
}

# mean late clock arrival at a list of sinks in one scene
proc mean_arrival {sinks scene} {
  set total 0.0
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
      error "cts: no clock arrival at [get_full_name $pin] in $scene"
    }
    set total [expr {$total + $late}]
  }
  expr {$total / [llength $sinks]}
}

# add buffers until the sinks of a clock lag those of det_clk by less than the aim
# Each buffer goes at the clock's root net, or ahead of the given load pins.
proc match_to_det {clock scene where name} {
  for {set added 0} {$added < 8} {incr added} {
    set lag [expr {[mean_arrival $::sinks(det_clk) $scene] - [mean_arrival $::sinks($clock) $scene]}]
    puts [format "cts: det_clk mean lies %.1f ps after %s in %s" $lag $clock $scene]
    if {$lag < $::env(CTS_MATCH)} return
    insert_buffer {*}$where -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name ${name}_match \
      -net_name ${name}_match
    estimate_parasitics -placement
  }
  error "cts: $clock still lags det_clk after $added buffers"
}

# delay the fab_clk and adc_clk trees to the mean of det_clk
# fab_clk has a thirtieth of the registers of det_clk and comes out shallower, and the
# two are timed as one synchronous pair. adc_clk is asynchronous in func, but in shift
# its registers share scan_clk with the others. Its mux input from scan_clk is a few
# microns long and the one from adc_clk some 140 um, so the adc_clk root is matched in
# func and then the mux's scan_clk inputs are matched in shift.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
foreach clock {det_clk fab_clk adc_clk} {
  set sinks($clock) [all_registers -clock $clock -edge_triggered -clock_pins]
}
foreach clock {fab_clk adc_clk} {
  set root [[$root_mux($clock) findITerm Y] getNet]
  match_to_det $clock slow [list -net [$root getName]] $clock
}
set scan_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$scan_buffer findITerm Y] getNet]
set scan_inputs {}
foreach term [$root_mux(adc_clk) getITerms] {
  if {[$term getNet] eq $scan_net} {
    lappend scan_inputs "[$root_mux(adc_clk) getName]/[[$term getMTerm] getName]"
  }
}
if {[llength $scan_inputs] == 0} { error "cts: scan_clk does not reach the adc_clk mux" }
match_to_det adc_clk shift_slow [list -load_pins [get_pins $scan_inputs]] adc_scan
detailed_placement

# read the constraints again, now with port budgets from the tree
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
file delete $::env(RESULTS_DIR)/4_cts_clocks.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $::env(RESULTS_DIR)/4_cts_clocks.txt
  report_clock_skew -scenes $corner >> $::env(RESULTS_DIR)/4_cts_clocks.txt
}

# repair limits, setup and hold at both corners
puts "cts: repairing slew, load and fanout"
repair_design_with_scan_enable -case_ports
puts "cts: repairing setup"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before [llength [$block getInsts]]
puts "cts: repairing hold"
# Pad only the ends that miss the margin. Left alone, the repair also pads ends that
# already meet it narrowly, which took some 3,000 buffers on this block's global routes.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

# legalize and improve
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_by_clock_and_unit $::env(RESULTS_DIR)/4_cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -scenes fast > $::env(RESULTS_DIR)/4_cts_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area

write_stage 4_cts
