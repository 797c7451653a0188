# Fill and final views of the metal-only fix

source [file join [file dirname [info script]] common.tcl]
read_db $::env(METAL_DIR)/7_1_fix.odb
read_libraries
set failures {}

# fill the rows as the base's final stage does
# Every gap was filled in the base and no cell moved, so this must place nothing.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $before}]
puts "final: fill placed $added cells"
if {$added != 0} { lappend failures "fill placed $added cells" }
global_connect
check_placement -verbose

# check the layout without extraction
puts "final: checking the routes, wires, antennas and grid"
set markers [detailed_route -check_only -output_drc $::env(METAL_DIR)/6_final_drc.rpt]
if {$markers > 0} { lappend failures "$markers routing violations" }
set faults [check_wiring]
if {$faults > 0} { lappend failures "$faults wiring faults" }
set antennas [check_antennas -report_file $::env(METAL_DIR)/6_final_antennas.rpt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# save before any extraction
puts "flow: writing $::env(METAL_DIR)/6_final"
write_db $::env(METAL_DIR)/6_final.odb
write_def $::env(METAL_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(METAL_DIR)/6_final.v
report_design_area

foreach failure $failures { puts "final: FAIL $failure" }
if {[llength $failures] > 0} { error "final: [llength $failures] faults in the fixed design" }
puts "final: fixed design passed its checks"
