# Four-engine grade, the default build

design = "design.json"

[files]
synth = "build/flow/synth/itd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The committed hand-off views are those of the metal-only fix, whose sign-off
# (signoff/itd_metal_eco.toml) rebuilds and compares them.

# power of release 3.0 at TT on the workload run, set before the first gated layout
# Release 2.1 drew 107.59 mW. The banks that synthesis gates save an estimated 13.7 mW
# (clock energy below each gate on the workload run, less the gates' own), which gives
# 93.9 mW. The bound keeps 3.1 mW of that saving for the tree above the gates, the enable
# logic and hold repair, and is not to be raised.
[[goal]]
figure = "power_mw"
max = 97.0

# command port runs, beside the twelve runs of the design file
# The sign-off takes at most twelve runs in the design file, so the three runs of the
# registered command port stand in a second bench of the same top. Their expected beats
# follow four engines' pace. The three-engine grade runs command_reset_edges_e3 in place
# of command_reset_edges (signoff/itd_e3.toml).
[[extra_bench]]
top = "itd_tb"
files = ["tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=command_det_reset", "+test=command_reset_edges", "+test=command_window"]
