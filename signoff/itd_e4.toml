# Four-engine grade, the default build

design = "design.json"

[files]
synth = "build/flow/synth/itd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# hand-off views, as make views writes them from the final database

[[rebuilt]]
committed = "views/itd.lef"
built = "build/flow/views/itd.lef"

[[rebuilt]]
committed = "views/itd_func_ss.lib"
built = "build/flow/views/itd_func_ss.lib"

[[rebuilt]]
committed = "views/itd_func_tt.lib"
built = "build/flow/views/itd_func_tt.lib"

[[rebuilt]]
committed = "views/itd_func_ff.lib"
built = "build/flow/views/itd_func_ff.lib"

[[rebuilt]]
committed = "views/itd_func_ss.sdc"
built = "build/flow/views/itd_func_ss.sdc"

[[rebuilt]]
committed = "views/itd_func_tt.sdc"
built = "build/flow/views/itd_func_tt.sdc"

[[rebuilt]]
committed = "views/itd_func_ff.sdc"
built = "build/flow/views/itd_func_ff.sdc"

[[rebuilt]]
committed = "views/itd_shift_ss.lib"
built = "build/flow/views/itd_shift_ss.lib"

[[rebuilt]]
committed = "views/itd_shift_tt.lib"
built = "build/flow/views/itd_shift_tt.lib"

[[rebuilt]]
committed = "views/itd_shift_ff.lib"
built = "build/flow/views/itd_shift_ff.lib"

[[rebuilt]]
committed = "views/itd_shift_ss.sdc"
built = "build/flow/views/itd_shift_ss.sdc"

[[rebuilt]]
committed = "views/itd_shift_tt.sdc"
built = "build/flow/views/itd_shift_tt.sdc"

[[rebuilt]]
committed = "views/itd_shift_ff.sdc"
built = "build/flow/views/itd_shift_ff.sdc"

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
# follow four engines' pace: at three engines command_reset_edges sees a sector dropped
# that four engines detect, so the three-engine grade leaves them out.
[[extra_bench]]
top = "itd_tb"
files = ["tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=command_det_reset", "+test=command_reset_edges", "+test=command_window"]
