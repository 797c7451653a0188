# Power grid

source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_scan

# join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Cell rails on M1 and M2 reach M5 straps by via stacks; M6 straps cross them, and M7
# straps over the whole block are its supply pins. The pitches hold static drop under
# 2% per rail at the estimated power.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) \
  -offset [expr {$::env(PDN_M6_PITCH) / 4}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$::env(PDN_M7_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 48 nm apart, since the default array sets them 34 nm apart where the
# rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# memory grids
# M5 straps run over each memory and land on its M4 supply stripes; the core's M6 and
# M7 straps pass above.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeram7_256x256} -halo $::env(MACRO_GRID_HALO)
add_pdn_stripe -grid memories -layer M5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 4}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

puts "pdn: building the grid"
pdngen

# check that each grid is in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 2_3_pdn
