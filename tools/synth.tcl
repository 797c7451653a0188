# Synthesis of itd

# take the arguments OUT_DIR NUM_ENGINES THREADS SDC SOURCE...
lassign $argv out_dir num_engines threads sdc
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

puts "synth: itd with NUM_ENGINES=$num_engines on $threads threads"

# pass the engine count and the threads
# A NUM_ENGINES of "-" keeps the top's own default.
set parameters {}
if {$num_engines ne "-"} { set parameters [list -parameter NUM_ENGINES=$num_engines] }
set_thread_count $threads

# slow corner libraries: flops RVT, clock gates LVT, logic RVT and LVT, memories last
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Flops must have a scan twin with the same clock edge and no asynchronous pin, so
# DFFHQx4, falling-edge, set/reset and latch cells are barred; scan flops come later.
# Of the LVT sequential cells only the clock gate of the flow's settings may be used.
set_dont_use [concat {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* HB*_ASAP7_75t_* *xp33_ASAP7_75t_* DFF*_ASAP7_75t_L
} [lsearch -all -inline -not [lmap cell [get_lib_cells ICG*] {get_name $cell}] $env(CLOCK_GATE_CELL)]]

# clock gates on the selected banks
# Each gate is the flow's one LVT gate, for at most CLOCK_GATE_MAX_BITS flops, with its
# test enable tied low here and taken to scan_en when the scan flops go in.
# A CLOCK_GATING of off builds the same netlist with the enables kept as multiplexers,
# for the first step of the equivalence proof.
if {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING) eq "off"} {
  puts "synth: clock gating off"
} else {
  set_clock_gating -cells $env(CLOCK_GATE_CELL) -max_bits $env(CLOCK_GATE_MAX_BITS) -not_behind_gates \
    -except $env(CLOCK_GATE_EXCLUDED) {*}$env(CLOCK_GATED_BANKS)
}

# registers as written, stored uninverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Aim at 95% of each period. The estimate lands within a few picoseconds of the period
# it aims at, so aiming at the whole period left det_clk 16 ps short at four engines.
set_layout_estimate -figures {aim 0.95}

# Units, clock muxes and clock gates stay whole, so the floorplan finds the cells of a
# unit by name. Synchronizers are flattened into their unit, which gives their flops the
# same dotted names in synthesis as in the layout.
set_keep_hierarchy {
  ingest sample_buffer trellis_engine offset_smoother llr_store output_stage wb_pipe wb_stage
  clock_mux clock_gate
}

# At three engines the engines are built within the top's own build, where synthesis
# takes no enable for a gate. Built once, as they are at four engines, they get their
# gates.
if {$num_engines eq "3"} {
  set_keep_hierarchy -ports trellis_engine
}

read_rtl -top itd {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc

puts "synth: building"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/itd.v

# count cells per unit of the top
set units {u_ingest u_sample_buffer u_offset_smoother u_llr_store u_output_stage u_wb_pipe}
set engines 0
foreach cell [get_cells *] {
  if {[regexp {^g_engine\[(\d+)\]} [get_full_name $cell] -> engine]} { set engines [expr {max($engines, $engine + 1)}] }
}
for {set engine 0} {$engine < $engines} {incr engine} {
  lappend units "g_engine\[$engine\].u_trellis_engine"
}
set counts [dict create]
foreach unit $units { dict set counts $unit 0 }
dict set counts wrappers 0
dict set counts top 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set owner top
  foreach unit $units {
    if {[string first "$unit/" $name] == 0 || [string first "$unit." $name] == 0} {
      set owner $unit
      break
    }
  }
  if {$owner eq "top" && [regexp {^u_\w+_(clock_mux|reset_sync)[./]} $name]} { set owner wrappers }
  dict incr counts $owner
}
set report [open $out_dir/unit_cells.txt w]
set total 0
dict for {unit count} $counts {
  puts $report [format "%-36s %7d" $unit $count]
  incr total $count
}
puts $report [format "%-36s %7d" total $total]
close $report
puts "synth: [llength [get_cells *]] cells in $engines engines, netlist $out_dir/itd.v"
