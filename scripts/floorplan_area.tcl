# Areas at the floorplan

source [file join [file dirname [info script]] own_common.tcl]
set database [own_setting OWN_DB]
set output [own_setting OWN_OUT]
set prefix [own_setting SPARE_PREFIX]

own_read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# add up cells and memories, leaving out taps and fill
# Spare cells are counted apart, since the judge adds them from the final layout and
# refuses a database that already holds them.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string first $prefix [$inst getName]] == 0} {
    incr spares
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# measure the core and the die
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]

# write the areas
set out [open $output.new w]
puts $out "# areas of $database in um2"
puts $out "cells\t$cells"
puts $out "cell_area\t$cell_area"
puts $out "spares\t$spares"
puts $out "macros\t$macros"
puts $out "macro_area\t$macro_area"
puts $out "core_width\t$core_width"
puts $out "core_height\t$core_height"
puts $out "die_width\t[expr {double([$die dx]) / $dbu}]"
puts $out "die_height\t[expr {double([$die dy]) / $dbu}]"
close $out
file rename -force $output.new $output
puts [format "own: %d cells of %.1f um2, %d spares, %d memories of %.1f um2, core %.2f x %.2f um" \
  $cells $cell_area $spares $macros $macro_area $core_width $core_height]
puts "own: wrote $output"
