# Netlist of the global placement with its spare cells

source [file join [file dirname [info script]] common.tcl]
read_stage 3_1_spares

# write the logic cells only
# Tap cells have no function and no timing view, so they are left out of the netlist.
set netlist $::env(RESULTS_DIR)/3_1_spares.v
puts "flow: writing $netlist"
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $netlist
