# Fill and final views

source [file join [file dirname [info script]] common.tcl]
read_stage 5_3_eco
set failures {}

# fill every gap in the rows
# Plain fillers only, since decap cells placed after routing can break spacing to the
# wires above them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# check the layout without extraction
puts "final: checking the routes, wires, antennas and grid"
set markers [detailed_route -check_only -output_drc $::env(RESULTS_DIR)/6_final_drc.rpt]
if {$markers > 0} { lappend failures "$markers routing violations" }
set faults [check_wiring]
if {$faults > 0} { lappend failures "$faults wiring faults" }
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/6_final_antennas.rpt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# save before any extraction
write_stage 6_final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/6_final.v
report_design_area

foreach failure $failures { puts "final: FAIL $failure" }
if {[llength $failures] > 0} { error "final: [llength $failures] faults in the routed design" }
puts "final: routed design passed its checks"
