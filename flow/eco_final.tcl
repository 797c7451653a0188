# Fill and final views of the ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_DIR)/7_6_hold.odb
read_libraries
set start_cells [eco_read_dict $::env(ECO_DIR)/eco_start_cells.tsv]
set failures {}

# fill every gap in the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# check the layout without extraction
puts "eco: checking the routes, wires, antennas and grid"
set markers [detailed_route -check_only -output_drc $::env(ECO_DIR)/6_final_drc.rpt]
if {$markers > 0} { lappend failures "$markers routing violations" }
set faults [check_wiring]
if {$faults > 0} { lappend failures "$faults wiring faults" }
set antennas [check_antennas -report_file $::env(ECO_DIR)/6_final_antennas.rpt]
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# save before any extraction
eco_step_record 7_7_final [clock seconds] $start_cells
puts "eco: writing $::env(ECO_DIR)/6_final"
write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(ECO_DIR)/6_final.v
report_design_area

foreach failure $failures { puts "eco: FAIL $failure" }
if {[llength $failures] > 0} { error "eco: [llength $failures] faults in the ECO's routed design" }
puts "eco: routed design passed its checks"
