# Floorplan, macros and pins

source [file join [file dirname [info script]] common.tcl]
puts "floorplan: reading the synthesized netlist"
read_design_inputs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
proc dbu {value} { expr {round($value * $::dbu)} }

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set sample_macros {}
set llr_macros {}
set message_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  switch -glob -- "[$master getName] $name" {
    "fakeram7_2048x39 u_sample_buffer.*" { lappend sample_macros $inst }
    "fakeram7_2048x39 u_llr_store.*" { lappend llr_macros $inst }
    "fakeram7_256x256 u_offset_smoother.*" { set message_macro $inst }
    default { error "floorplan: macro $name has no place in the plan" }
  }
}
if {[llength $sample_macros] != 6 || [llength $llr_macros] != 3 || $message_macro eq ""} {
  error "floorplan: expected six sample macros, three LLR banks and one message macro"
}
set by_name {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}}
set sample_macros [lsort -command $by_name $sample_macros]
set llr_macros [lsort -command $by_name $llr_macros]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# order the macro band from west to east
# Each entry is an instance with its orientation, or a channel or gap. Pairs face each
# other across a channel: R180 puts the pins on the east edge, MX keeps them west, and
# both put clock, address and enables at the south end.
lassign $sample_macros a0 a1 a2 b0 b1 b2
lassign $llr_macros l0 l1 l2
set band [list \
  [list $a0 R180] channel [list $a1 MX] gap [list $a2 R180] channel [list $b0 MX] gap \
  [list $b1 R180] channel [list $b2 MX] channel [list $message_macro MX] gap \
  [list $l0 R180] channel [list $l1 MX] channel [list $l2 MX]]

set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set band_width 0.0
set channels 0
foreach slot $band {
  switch -- $slot {
    channel { set band_width [expr {$band_width + $channel}]; incr channels }
    gap { set band_width [expr {$band_width + $gap}] }
    default { set band_width [expr {$band_width + [um [[[lindex $slot 0] getMaster] getWidth]]}] }
  }
}

# take the core of the outline fixed at RTL freeze
# The outline stays put when the netlist changes, so the starting utilization is
# measured on it rather than sized from it.
set site_width 0.054
set row_height 0.27
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set rows [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width - $::env(CORE_WIDTH)) > 1e-6 || abs($core_height - $::env(CORE_HEIGHT)) > 1e-6} {
  error "floorplan: core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um is not a whole number of sites and rows"
}
if {$core_width < $band_width} {
  error "floorplan: core width $core_width um is narrower than the macro band's $band_width um"
}
set channel [expr {0.108 * floor(($channel + ($core_width - $band_width) / $channels) / 0.108)}]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites, channels %.2f um" \
  $core_width $core_height $rows $sites $channel]

initialize_floorplan -rows $rows -sites $sites -core_space $::env(CORE_MARGIN) \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.2f%% of the core" $utilization]

# place the macro band along the north edge
# Channels and gaps get a placement blockage, since they hold no rows and the placer
# would otherwise pull cells there towards the memories' far pins.
set x $core_x0
set band_bottom [expr {$core_y1 - [um [[$a0 getMaster] getHeight]]}]
set openings {}
foreach slot $band {
  switch -- $slot {
    channel - gap {
      set width [expr {$slot eq "channel" ? $channel : $gap}]
      lappend openings [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      continue
    }
  }
  lassign $slot inst orient
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {$inst eq $message_macro} {
    set y $band_bottom
    set pocket_x0 [expr {$x - $channel}]
    set pocket_x1 [expr {$x + $width}]
  } else {
    set y [expr {$core_y1 - $height}]
  }
  if {$slot eq [lindex $band end]} {
    set x [expr {$core_x1 - $width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # step down a track where putting the pins on tracks pushed the macro over the top
  while {[um [[$inst getBBox] yMax]] > $core_y1} {
    set y [expr {$y - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  if {$inst eq $message_macro} {
    set pocket_y0 [expr {[um [[$inst getBBox] yMax]] + $::env(MACRO_HALO)}]
  }
  puts [format "floorplan: %-44s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  set x [expr {[um [lindex [$inst getLocation] 0]] + $width}]
}
set band_bottom [um [[$a0 getBBox] yMin]]
if {$x > $core_x1} {
  error [format "floorplan: the macro band ends at %.3f, past the core at %.3f" $x $core_x1]
}

# block the openings, below the pocket where they meet it
# The openings and the pocket's edges are sums of widths and are compared within a
# nanometre. Compared exactly, the gap east of the forward-message macro missed the
# pocket at the 293.76 um core, and its blockage covered the end caps of the pocket rows.
foreach opening $openings {
  lassign $opening x0 x1
  set top [expr {$x1 >= $pocket_x0 - 0.001 && $x0 <= $pocket_x1 + 0.001 ? $pocket_y0 : $core_y1}]
  odb::dbBlockage_create $block [dbu $x0] [dbu $band_bottom] [dbu $x1] [dbu $top]
}

# cut rows at the macros, then taps
# Row pieces under ROW_MIN_WIDTH would get no tap, so the channels carry only wires.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# place the pins
# A grade with a file of pin places keeps them. Otherwise the write-back bus enters above
# the pocket and leaves straight below it, and det_clk,
# fab_clk and scan_clk start side by side at the middle of the south edge, where the
# three root muxes stand, so that scan_clk reaches each of them over a few microns.
set band_top [expr {$band_bottom - $::env(MACRO_HALO)}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
if {$::env(PIN_PLACES) ne ""} {
  # keep the pin shapes of the file, each on its layer and corners
  # The shapes are drawn as they stand. place_pin centres a pin on its location, which
  # moved a shape of odd width by one database unit.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set places [open $::env(PIN_PLACES)]
  set placed 0
  while {[gets $places line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "floorplan: no port $name" }
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $places
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} { error "floorplan: $placed pins in $::env(PIN_PLACES), $ports ports" }
  puts "floorplan: $placed pins kept from $::env(PIN_PLACES)"
} else {
  place_pin -pin_name det_clk -layer $::env(CLOCK_PIN_LAYER) -location [list [expr {$middle - 0.512}] 0] \
    -force_to_die_boundary
  place_pin -pin_name fab_clk -layer $::env(CLOCK_PIN_LAYER) -location [list [expr {$middle + 0.512}] 0] \
    -force_to_die_boundary
  place_pin -pin_name scan_clk -layer $::env(CLOCK_PIN_LAYER) -location [list [expr {$middle - 1.536}] 0] \
    -force_to_die_boundary

  set adc_pins [get_ports {adc_clk adc_rst_n adc_data[*] adc_valid}]
  set east_pins [get_ports {fab_rst_n cmd_data[*] cmd_valid cmd_ready llr_data[*] llr_last llr_drop llr_valid llr_ready}]
  set south_pins [get_ports {det_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
  set_io_pin_constraint -pin_names $adc_pins -region [format "left:%.2f-%.2f" $core_y0 $band_top]
  set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $core_y0 $band_top]
  set_io_pin_constraint -pin_names [get_ports {wb_in[*]}] -region [format "top:%.2f-%.2f" $pocket_x0 $pocket_x1]
  set_io_pin_constraint -pin_names [get_ports {wb_out[*]}] -region [format "bottom:%.2f-%.2f" $pocket_x0 $pocket_x1]
  set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$pocket_x0 - 2}]]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2
}

# make a placement region
proc add_region {name prefix x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} { error "floorplan: region $name has no cells under $prefix" }
  puts [format "floorplan: region %-10s %6d cells in %.1f %.1f %.1f %.1f" $name $members $x0 $y0 $x1 $y1]
}

# sum the area of the cells under a prefix as they will be after scan replacement
proc unit_area {prefix} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} {
      set master [scan_twin $inst]
      if {$master eq ""} { set master [$inst getMaster] }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# hold the write-back stages at the pocket and below it
set stage_width [expr {$pocket_x1 - $pocket_x0}]
add_region wb_stage1 u_wb_pipe.u_stage1. $pocket_x0 $pocket_y0 $pocket_x1 $core_y1
set stage_height [expr {[unit_area u_wb_pipe.u_stage2.] / $::env(WB_STAGE_DENSITY) / $stage_width}]
set stage_height [expr {$row_height * ceil(max($stage_height, 5.4) / $row_height)}]
add_region wb_stage2 u_wb_pipe.u_stage2. $pocket_x0 $core_y0 $pocket_x1 [expr {$core_y0 + $stage_height}]

# size each engine's slice on its area after scan replacement
# The slices stand in order east of the ingest strip and must end west of the
# write-back corridor. The sample grant into each engine's window fetch is
# combinational from the macro arbiters, and east of the corridor it would carry
# about 100 um more wire within the det_clk cycle.
set engines 0
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\[(\d+)\]\.} [plain_name $inst] -> engine]} {
    set engines [expr {max($engines, $engine + 1)}]
  }
}
set engine_top [expr {$band_bottom - $::env(FETCH_STRIP)}]
set engine_height [expr {$engine_top - $core_y0}]
set engine_x0 [expr {$core_x0 + $::env(INGEST_STRIP)}]
set slices {}
set x $engine_x0
for {set engine 0} {$engine < $engines} {incr engine} {
  set prefix "g_engine\[$engine\].u_trellis_engine."
  set area [unit_area $prefix]
  set width [expr {$site_width * ceil($area / $::env(ENGINE_DENSITY) / $engine_height / $site_width)}]
  lappend slices [list $engine $prefix $x $width $area]
  set x [expr {$x + $width}]
}
set engine_x1 $x
if {$engine_x1 > $pocket_x0 + 1e-6} {
  error [format "floorplan: %d engine slices from %.2f um end at %.2f um, %.2f um past the\
    corridor at %.2f um. Raise ENGINE_DENSITY or narrow INGEST_STRIP." \
    $engines $engine_x0 $engine_x1 [expr {$engine_x1 - $pocket_x0}] $pocket_x0]
}
foreach slice $slices {
  lassign $slice engine prefix x width area
  add_region engine$engine $prefix $x $core_y0 [expr {$x + $width}] $engine_top
  puts [format "floorplan: engine%d slice %.2f um wide, %.1f um2 after scan, %.1f%% dense" \
    $engine $width $area [expr {100.0 * $area / ($width * $engine_height)}]]
}
puts [format "floorplan: engine slices end at %.2f um, %.2f um west of the corridor" \
  $engine_x1 [expr {$pocket_x0 - $engine_x1}]]

# refuse regions that overlap each other or a macro
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend boxes [list "region [$region getName]" $box] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [list "macro [$inst getName]" [$inst getBBox]] }
}
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] name box
  if {![string match region* $name]} continue
  for {set j 0} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] other other_box
    if {$j == $i || ($j < $i && [string match region* $other])} continue
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "floorplan: $name overlaps $other"
      incr overlaps
    }
  }
}
if {$overlaps > 0} { error "floorplan: $overlaps overlaps of placement regions with each other or a macro" }

write_stage 2_1_floorplan
