# Spare-cell groups for metal-only ECOs

source [file join [file dirname [info script]] common.tcl]
read_stage 3_1_place_gp

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set prefix $::env(SPARE_PREFIX)

# refuse a database that already holds spares
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} { error "spares: [$inst getName] is already in the design" }
}

# list the group's cells, largest first
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_cells {}
foreach {name count} $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no cell $name in the libraries" }
  for {set i 0} {$i < $count} {incr i} { lappend group_cells $master }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "spares: no tie cell $::env(SPARE_TIE)" }
set inputs 0
foreach master $group_cells {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
}
set ties [expr {($inputs + $::env(SPARE_TIE_INPUTS) - 1) / $::env(SPARE_TIE_INPUTS)}]
for {set i 0} {$i < $ties} {incr i} { lappend group_cells $tie_master }
set group_cells [lsort -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $group_cells]

# share the cells between two rows, each next cell to the emptier row
set row_cells {{} {}}
set row_widths {0 0}
foreach master $group_cells {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $master]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set span [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
puts [format "spares: a group holds %d cells and %d ties for %d inputs, two rows of %.3f um" \
  [expr {[llength $group_cells] - $ties}] $ties $inputs [um $span]]

# find the free stretches of each row
# Taps keep SPARE_TAP_CLEARANCE on each side, and the rows keep SPARE_EDGE_CLEARANCE from
# the core's edges, where the pins and their buffers stand, and SPARE_MACRO_CLEARANCE from
# the memories, whose inputs take hold buffers beside their pins.
set core [$block getCoreArea]
set edge [dbu $::env(SPARE_EDGE_CLEARANCE)]
set macro_clearance [dbu $::env(SPARE_MACRO_CLEARANCE)]
set tap_clearance [expr {$::env(SPARE_TAP_CLEARANCE) * $site_width}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set rows_at [dict create]
set row_extent [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_extent $y [list [$box xMin] [$box xMax]]
  if {$y < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} continue
  set x0 [expr {max([$box xMin], [$core xMin] + $edge)}]
  set x1 [expr {min([$box xMax], [$core xMax] - $edge)}]
  set blocked {}
  foreach macro $macros {
    if {[$macro yMin] - $macro_clearance < [$box yMax] && [$box yMin] < [$macro yMax] + $macro_clearance} {
      lappend blocked [list [expr {[$macro xMin] - $macro_clearance}] [expr {[$macro xMax] + $macro_clearance}]]
    }
  }
  dict lappend rows_at $y [list $x0 $x1 [$row getOrient] $blocked]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    set pieces {}
    foreach piece [dict get $rows_at $y] {
      lassign $piece x0 x1 orient blocked
      lappend blocked [list [expr {[$box xMin] - $tap_clearance}] [expr {[$box xMax] + $tap_clearance}]]
      lappend pieces [list $x0 $x1 $orient $blocked]
    }
    dict set rows_at $y $pieces
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y pieces} $rows_at {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1 orient blocked
      lappend blocked [list [$box xMin] [$box xMax]]
      lappend kept [list $x0 $x1 $orient $blocked]
    }
    dict set rows_at $y $kept
  }
}

# give the free intervals of a row at y, as {x0 x1} pairs on the site grid
proc free_intervals {y} {
  global free_cache
  if {![dict exists $free_cache $y]} { dict set free_cache $y [compute_free_intervals $y] }
  return [dict get $free_cache $y]
}
set free_cache [dict create]
proc compute_free_intervals {y} {
  global rows_at site_width
  set free {}
  if {![dict exists $rows_at $y]} { return $free }
  foreach piece [dict get $rows_at $y] {
    lassign $piece x0 x1 orient blocked
    set blocked [lsort -integer -index 0 $blocked]
    set start $x0
    foreach stretch $blocked {
      lassign $stretch b0 b1
      if {$b0 > $start} { lappend free [list $start [expr {min($b0, $x1)}]] }
      set start [expr {max($start, $b1)}]
      if {$start >= $x1} break
    }
    if {$start < $x1} { lappend free [list $start $x1] }
  }
  # keep each interval on the site grid
  set snapped {}
  foreach interval $free {
    lassign $interval a b
    set a [on_sites $a up]
    set b [on_sites $b down]
    if {$b > $a} { lappend snapped [list $a $b] }
  }
  return $snapped
}

# round a coordinate onto the site grid, which starts at the core's edge
proc on_sites {x direction} {
  set origin [$::core xMin]
  set offset [expr {($x - $origin) % $::site_width}]
  if {$offset == 0} { return $x }
  expr {$direction eq "up" ? $x + $::site_width - $offset : $x - $offset}
}

# intersect two lists of intervals
proc intersect {first second} {
  set common {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} { lappend common [list $a $b] }
    }
  }
  return $common
}

# find the nearest free place of a group to a point, inside a box if one is given
# Returns {x y distance}, x and y the lower-left corner of the lower row's span, or an
# empty list.
proc find_place {px py {box {}}} {
  global rows_at row_height span
  set best {}
  set order [lsort -real -index 1 [lmap y [dict keys $rows_at] {list $y [expr {abs($y + $row_height - $py)}]}]]
  foreach entry $order {
    lassign $entry y dy
    if {$best ne "" && $dy >= [lindex $best 2]} break
    set top [expr {$y + $row_height}]
    if {![dict exists $rows_at $top]} continue
    if {$box ne "" && ($y < [lindex $box 1] || $top + $row_height > [lindex $box 3])} continue
    foreach interval [intersect [free_intervals $y] [free_intervals $top]] {
      lassign $interval a b
      if {$box ne ""} {
        set a [on_sites [expr {max($a, [lindex $box 0])}] up]
        set b [on_sites [expr {min($b, [lindex $box 2])}] down]
      }
      if {$b - $a < $span} continue
      set x [on_sites [expr {min(max($px - $span / 2, $a), $b - $span)}] down]
      if {$x < $a} { set x $a }
      set distance [expr {abs($x + $span / 2 - $px) + $dy}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
    }
  }
  return $best
}

# collect the logic cells and their units, by their places after global placement
# A cell that global placement left over a memory or a blockage, off every row, is left
# out: legalization moves it to the rows nearby.
set cell_x {}
set cell_y {}
set cell_unit {}
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set on_row 0
  if {[dict exists $row_extent $row_y]} {
    foreach extent [dict get $row_extent $row_y] {
      if {$x >= [lindex $extent 0] && $x < [lindex $extent 1]} { set on_row 1 }
    }
  }
  if {!$on_row} {
    incr off_rows
    continue
  }
  lappend cell_x $x
  lappend cell_y $y
  # a cell's unit is the first part of its name; cells of the top itself are "top"
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  lappend cell_unit $unit
}
set cell_count [llength $cell_x]
puts "spares: $cell_count logic cells after global placement, $off_rows more off the rows"

# sample the rows of each placement region
# The repair steps after this stage add buffers anywhere in a region's rows, also where
# global placement left them empty, so the rows of a region are covered whole. A point
# stands every micron along every fourth row.
set region_boxes [dict create]
foreach region [$block getRegions] {
  set boundary [lindex [$region getBoundaries] 0]
  dict set region_boxes [$region getName] [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
}
set point_x $cell_x
set point_y $cell_y
set row_ys [lsort -integer [dict keys $row_extent]]
dict for {name box} $region_boxes {
  lassign $box bx0 by0 bx1 by1
  set before [llength $point_x]
  set r 0
  foreach y $row_ys {
    if {$y < $by0 || $y + $row_height > $by1} continue
    if {[incr r] % 4 != 1} continue
    foreach extent [dict get $row_extent $y] {
      lassign $extent x0 x1
      for {set x [expr {max($x0, $bx0) + [dbu 0.5]}]} {$x < min($x1, $bx1)} {incr x [dbu 1]} {
        lappend point_x $x
        lappend point_y [expr {$y + $row_height / 2}]
      }
    }
  }
  puts "spares: region $name sampled at [expr {[llength $point_x] - $before}] points of its rows"
}
set nearest [lrepeat [llength $point_x] 1e12]

# keep the groups so far: centre x, y and the reason each was set
set groups {}
proc add_group {px py reason {box {}}} {
  global groups nearest point_x point_y span row_height
  set place [find_place $px $py $box]
  if {$place eq ""} { return 0 }
  lassign $place x y
  set cx [expr {$x + $span / 2}]
  set cy [expr {$y + $row_height}]
  foreach group $groups {
    if {[lindex $group 0] == $cx && [lindex $group 1] == $cy} { return 0 }
  }
  lappend groups [list $cx $cy $reason $x $y]
  claim $x $y
  set i 0
  foreach x_i $point_x y_i $point_y d $nearest {
    set distance [expr {abs($x_i - $cx) + abs($y_i - $cy)}]
    if {$distance < $d} { lset nearest $i $distance }
    incr i
  }
  return 1
}

# take a group's span out of the free rows
proc claim {x y} {
  global rows_at row_height span
  foreach row_y [list $y [expr {$y + $row_height}]] {
    set pieces {}
    foreach piece [dict get $rows_at $row_y] {
      lassign $piece x0 x1 orient blocked
      lappend blocked [list [expr {$x - $::tap_clearance}] [expr {$x + $span + $::tap_clearance}]]
      lappend pieces [list $x0 $x1 $orient $blocked]
    }
    dict set rows_at $row_y $pieces
    dict unset ::free_cache $row_y
  }
}

# set groups on the diagonal lattice
# Its points are those of a square grid of SPARE_PITCH whose column and row indices have
# an even sum. Its lines run along the logic band's lower and upper edges, and its columns
# along the core's sides, so that the diamonds of the edge points cover the band's edges
# from inside. The band is the stretch of rows that span the core. The lines go on upward
# at the same step into the pocket between the memories. A point whose nearest free place
# lies more than half a step away stands over a memory and is skipped. Every other point
# is kept, also in rows that global placement left empty, because the repair steps after
# this stage place buffers in any row.
set band_bottom ""
set band_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 0.9 * [$core dx]} continue
  if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
  if {$band_top eq "" || [$box yMax] > $band_top} { set band_top [$box yMax] }
}
if {$band_bottom eq ""} { error "spares: no row spans the core" }
set pitch [dbu $::env(SPARE_PITCH)]
set lines [expr {max(1, int(ceil(double($band_top - $band_bottom) / $pitch)))}]
set y_step [expr {double($band_top - $band_bottom) / $lines}]
set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
set x_step [expr {double([$core dx]) / $columns}]
puts [format "spares: logic band %.2f to %.2f um, lattice steps %.2f um across and %.2f um up" \
  [um $band_bottom] [um $band_top] [um $x_step] [um $y_step]]
set over_memory 0
for {set j 0} {$band_bottom + $j * $y_step <= [$core yMax]} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set px [expr {round([$core xMin] + $i * $x_step)}]
    set py [expr {round($band_bottom + $j * $y_step)}]
    set place [find_place $px $py]
    if {$place eq "" || [lindex $place 2] > $pitch / 2} {
      incr over_memory
      continue
    }
    add_group $px $py lattice
  }
}
puts "spares: [llength $groups] groups on the lattice, $over_memory points with no free place within half a step"

# add a group near each point still beyond the aim
# The group goes where it brings the most of those points within the aim, among the places
# within half the aim of the farthest one. Should its free place still leave the farthest
# point beyond the aim, the next group goes beside that point itself.
set aim [dbu $::env(SPARE_AIM)]
set reach [expr {$aim / 2}]
set candidate_step [dbu 1]
set last_worst -1
while 1 {
  set worst -1
  set worst_distance $aim
  set far {}
  set i 0
  foreach d $nearest {
    if {$d > $aim} {
      lappend far $i
      if {$d > $worst_distance} {
        set worst $i
        set worst_distance $d
      }
    }
    incr i
  }
  if {$worst < 0} break
  set wx [lindex $point_x $worst]
  set wy [lindex $point_y $worst]
  set best_x $wx
  set best_y $wy
  if {$worst != $last_worst} {
    set best_count -1
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $candidate_step} {
      set room [expr {$reach - abs($dx)}]
      for {set dy [expr {-$room}]} {$dy <= $room} {incr dy $candidate_step} {
        set cx [expr {$wx + $dx}]
        set cy [expr {$wy + $dy}]
        set count 0
        foreach k $far {
          if {abs([lindex $point_x $k] - $cx) + abs([lindex $point_y $k] - $cy) <= $aim} { incr count }
        }
        if {$count > $best_count} {
          set best_count $count
          set best_x $cx
          set best_y $cy
        }
      }
    }
  }
  set last_worst $worst
  if {![add_group $best_x $best_y reach]} {
    error [format "spares: no free place near a point at %.2f %.2f (%s)" [um $wx] [um $wy] [find_place $wx $wy]]
  }
}
puts "spares: [llength $groups] groups with every logic cell and region row within $::env(SPARE_AIM) um"

# add groups in the engine slices by their cell count
# Each slice gets one group for every SPARE_CELLS_PER_GROUP of its cells, the next one
# where its cells lie farthest from a group.
proc inside {box x y} {
  expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}
}
proc groups_in {box} {
  set count 0
  foreach group $::groups {
    if {[inside $box [lindex $group 0] [lindex $group 1]]} { incr count }
  }
  return $count
}
foreach name [lsort [dict keys $region_boxes]] {
  if {![string match engine* $name]} continue
  set box [dict get $region_boxes $name]
  set members {}
  set i 0
  foreach x $cell_x y $cell_y {
    if {[inside $box $x $y]} { lappend members $i }
    incr i
  }
  set want [expr {int(ceil(double([llength $members]) / $::env(SPARE_CELLS_PER_GROUP)))}]
  while {[groups_in $box] < $want} {
    set worst -1
    foreach i $members {
      if {$worst < 0 || [lindex $nearest $i] > [lindex $nearest $worst]} { set worst $i }
    }
    if {![add_group [lindex $cell_x $worst] [lindex $cell_y $worst] engine $box]} {
      error "spares: no free place in region $name"
    }
  }
  puts "spares: region $name holds [groups_in $box] groups for [llength $members] cells"
}

# give each region and each unit without a region at least one group
# A group belongs to the unit that has the most of the cells to which it is the nearest
# group, as the spare check counts it.
foreach name [lsort [dict keys $region_boxes]] {
  set box [dict get $region_boxes $name]
  if {[groups_in $box] > 0} continue
  set px [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set py [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  if {![add_group $px $py region $box]} { error "spares: no free place in region $name" }
  puts "spares: region $name gets a group of its own"
}
proc unit_groups {} {
  global groups cell_x cell_y cell_unit
  set votes [dict create]
  foreach x $cell_x y $cell_y unit $cell_unit {
    set best -1
    set best_distance 0
    set g 0
    foreach group $groups {
      set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $g
        set best_distance $distance
      }
      incr g
    }
    dict incr votes "$best $unit"
  }
  set owner [dict create]
  dict for {key count} $votes {
    lassign $key g unit
    if {![dict exists $owner $g] || $count > [lindex [dict get $owner $g] 1]} { dict set owner $g [list $unit $count] }
  }
  set units [dict create]
  dict for {g entry} $owner { dict incr units [lindex $entry 0] }
  return $units
}
set units [unit_groups]
foreach unit $::env(SPARE_UNITS) {
  if {[dict exists $units $unit]} continue
  # the densest 10 um square of the unit's cells
  set bins [dict create]
  foreach x $cell_x y $cell_y owner $cell_unit {
    if {$owner eq $unit} { dict incr bins "[expr {$x / [dbu 10]}] [expr {$y / [dbu 10]}]" }
  }
  if {[dict size $bins] == 0} { error "spares: unit $unit has no cells" }
  set best ""
  dict for {bin count} $bins {
    if {$best eq "" || $count > [dict get $bins $best]} { set best $bin }
  }
  lassign $best bx by
  add_group [expr {$bx * [dbu 10] + [dbu 5]}] [expr {$by * [dbu 10] + [dbu 5]}] unit
  set units [unit_groups]
  if {![dict exists $units $unit]} { error "spares: unit $unit still has no group of its own" }
  puts "spares: unit $unit gets a group of its own"
}

# create the cells of each group
# Ties and combinational spares are dont_touch, so no repair resizes, moves or removes
# them. The spare flops are not: a dont_touch flop stops the tree builder. Every later
# step that walks registers skips the prefix instead.
set number 0
set created 0
set tie_count 0
foreach group [lsort -integer -index 4 [lsort -integer -index 3 $groups]] {
  lassign $group cx cy reason x y
  set tag [format "%s_g%02d" $prefix $number]
  set spare_inputs {}
  set tie_insts {}
  set untouchable {}
  set counts [dict create]
  foreach row {0 1} {
    set row_y [expr {$y + $row * $row_height}]
    set orient [lindex [lindex [dict get $rows_at $row_y] 0] 2]
    set at $x
    foreach master [lindex $row_cells $row] {
      set kind [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
      set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$k]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      set at [expr {$at + [$master getWidth]}]
      incr created
      if {$master eq $tie_master} {
        lappend tie_insts $inst
        lappend untouchable $inst
        continue
      }
      if {![$master isSequential]} { lappend untouchable $inst }
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {SIGNAL CLOCK} && [$term isInputSignal]} { lappend spare_inputs $term }
      }
    }
  }
  # tie the inputs, at most SPARE_TIE_INPUTS to a tie, in the order of the rows
  set t 0
  foreach tie $tie_insts {
    set net [odb::dbNet_create $block ${tag}_tie$t]
    [$tie findITerm L] connect $net
    foreach term [lrange $spare_inputs [expr {$t * $::env(SPARE_TIE_INPUTS)}] \
        [expr {($t + 1) * $::env(SPARE_TIE_INPUTS) - 1}]] {
      $term connect $net
    }
    incr t
    incr tie_count
  }
  if {[llength $spare_inputs] > $t * $::env(SPARE_TIE_INPUTS)} { error "spares: $tag has inputs left untied" }
  foreach inst $untouchable { $inst setDoNotTouch 1 }
  puts [format "spares: %s at %.2f %.2f (%s)" $tag [um $cx] [um $cy] $reason]
  incr number
}
global_connect

# report the figures of the spares
set area 0.0
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set worst_cell 0
set worst_row 0
set i 0
foreach d $nearest {
  if {$i < $cell_count} {
    set worst_cell [expr {max($worst_cell, $d)}]
  } else {
    set worst_row [expr {max($worst_row, $d)}]
  }
  incr i
}
set reasons [dict create]
foreach group $groups { dict incr reasons [lindex $group 2] }
puts [format "spares: %d groups (%s), %d cells with %d ties, %.1f um2" \
  $number [join [lmap {k v} $reasons {string cat "$v $k"}] ", "] $created $tie_count $area]
puts [format "spares: every logic cell within %.2f um and every region row within %.2f um of a group" \
  [um $worst_cell] [um $worst_row]]
dict for {unit count} [unit_groups] { puts "spares: unit $unit holds $count groups" }

write_stage 3_1_spares
