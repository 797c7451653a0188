# Functional ECO on the routed database: memory hold, the patch, its placement and routes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set start [clock seconds]
# The sign-off's parasitics reach only the functional scenes of a session, so the memory
# inputs are timed in func, where their hold equals that in shift.
eco_open $::env(ECO_START) func
set block [ord::get_db_block]
set start_cells [eco_cell_places]
set ::eco_start_pins [eco_net_pins]
set ::eco_start_wires [eco_net_wires]
eco_write_dict $::env(ECO_DIR)/eco_start_cells.tsv $start_cells
eco_write_dict $::env(ECO_DIR)/eco_start_wires.tsv $::eco_start_wires

# time the start at the fast corner on the sign-off's own wires
# Only the memory inputs are repaired here, on the parasitics that sign-off extracted from
# this very database, so that its figure and not only the project's holds the margin.
puts "eco: reading the sign-off's parasitics $::env(ECO_SIGNOFF_SPEF)"
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SIGNOFF_SPEF) }
set memory_pins [eco_read_list $::env(ECO_MEMORY_PINS)]
puts "eco: [llength $memory_pins] memory inputs listed under $::env(ECO_MEMORY_MARGIN) ps"

# open an incremental routing session for every edit that follows
eco_routing_layers
global_route -start_incremental
remove_fillers

# pad the listed memory inputs, and no other endpoint
# Every other net is held as it is, so the repair can add cells only on the listed pins'
# nets, and the memory pins' hold reaches the margin on the sign-off's wires.
set step [clock seconds]
set held [eco_hold_only_nets [eco_nets_of_pins $memory_pins]]
puts "eco: holding $held nets while the memory inputs are repaired"
eco_report_pins "before the memory repair" $memory_pins
repair_timing -hold -hold_margin $::env(ECO_MEMORY_AIM) -hold_missed_only -skip_cell_moves
eco_release_nets
eco_report_pins "after the memory repair" $memory_pins
eco_legalize $start_cells
eco_step_record 7_1_memory $step $start_cells
write_db $::env(ECO_DIR)/7_1_memory.odb

# read the patch: the cones of the changed registers in the new netlist
set step [clock seconds]
set cone [eco_read_cone $::env(ECO_CONE)]
set removed [eco_apply_cone $cone]
eco_step_record 7_2_netlist $step $start_cells
write_db $::env(ECO_DIR)/7_2_netlist.odb

# place the new cells beside the parser, every start cell locked
set step [clock seconds]
eco_place_new_cells $start_cells
eco_legalize $start_cells
eco_step_record 7_3_place $step $start_cells
write_db $::env(ECO_DIR)/7_3_place.odb

# clock the new flops through one added leaf buffer, and stitch them into their chain
set step [clock seconds]
set flops [eco_new_flops $start_cells]
eco_clock_new_flops $flops
eco_stitch_new_flops $flops
eco_legalize $start_cells
eco_step_record 7_4_clock_scan $step $start_cells
write_db $::env(ECO_DIR)/7_4_clock_scan.odb

# route the nets whose pins changed or moved
set step [clock seconds]
eco_route_changes $::eco_start_pins 7_5_route
eco_step_record 7_5_route $step $start_cells
eco_write_new_cells $start_cells
write_db $::env(ECO_DIR)/7_5_route.odb
write_def $::env(ECO_DIR)/7_5_route.def
puts "eco: patch, placement and routing took [expr {[clock seconds] - $start}] s"
