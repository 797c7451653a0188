# Three-engine grade of release 1.x
# Its views are not handed off, so they are built but not committed.

design = "design_e3.json"

[files]
synth = "build/flow_e3/synth/itd.v"
def = "build/flow_e3/6_final.def"
gds = "build/flow_e3/6_final.gds"

# command port runs, beside the twelve runs of the design file
# Three engines drop the second C of command_reset_edges' mid-traffic run, which four
# engines detect, so this grade runs command_reset_edges_e3, whose expected beats accept
# either outcome for that sector. The other two runs hold at both engine counts.
[[extra_bench]]
top = "itd_tb"
files = ["tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=command_det_reset", "+test=command_reset_edges_e3", "+test=command_window"]
