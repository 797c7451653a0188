# Checks of the placed design

source [file join [file dirname [info script]] common.tcl]
read_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# read the constraints, keeping every warning they raise
# A pattern that matches nothing, or an exception left without objects, is a warning of
# the timer; the check takes any warning here as a fault of the constraints.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $messages]
puts "check: constraints raised [llength $warnings] warnings"
if {[llength $warnings] > 0} { lappend failures "constraints: [lindex $warnings 0]" }

# look for unclocked registers
# Spare flops are left out: their clock pins stand on a tie until a fix takes them.
utl::teeStringBegin
check_setup -verbose -no_clock
set messages [utl::teeStringEnd]
set unclocked 0
set spare_flops 0
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: } $line] || [string trim $line] eq ""} continue
  if {![regexp {^  (\S+)$} $line -> pin]} {
    lappend failures "timing setup: unread line '$line'"
    continue
  }
  if {[string first $::env(SPARE_PREFIX) $pin] == 0} {
    incr spare_flops
  } else {
    incr unclocked
    lappend failures "unclocked register pin $pin"
  }
}
puts "check: $unclocked unclocked register pins, $spare_flops spare flop clock pins on their ties"

# look for loops and clocks that meet on one pin
utl::teeStringBegin
check_setup -verbose -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set findings [regexp -all -inline -line {^Warning: [^\n]*} $messages]
puts "check: timing setup raised [llength $findings] findings"
foreach finding $findings { lappend failures "timing setup: $finding" }

# look for endpoints that nothing constrains
# The timer lists the first flops of the reset synchronizers here, although their port's
# maximum delay bounds them, so an endpoint with a bounded path is passed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
foreach line [split $messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> pin]} continue
  set bounded 0
  foreach end [find_timing_paths -path_delay max -to [get_pins $pin]] {
    if {[sta::time_sta_ui [$end slack]] < 1e9} { set bounded 1 }
  }
  if {!$bounded} {
    incr unconstrained
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "check: $unconstrained unconstrained endpoints"

# hold each memory inside the core, fixed and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros looked at"

# find supply pins left off their nets, then check each grid
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr loose }
  }
}
puts "check: $loose supply pins without a net"
if {$loose > 0} { lappend failures "$loose supply pins are not connected" }
# Cells left where global placement put them sit off the rails, so at that stage only
# the grid's own shapes are checked.
set grid_options {}
if {[info exists ::env(CHECK_GRID_AS_FLOORPLAN)] && $::env(CHECK_GRID_AS_FLOORPLAN)} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "check: FAIL $failure" }
if {[llength $failures] > 0} { error "check: [llength $failures] faults in $::env(CHECK_STAGE)" }
puts "check: $::env(CHECK_STAGE) passed"
