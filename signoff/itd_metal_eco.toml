# The port's LLRs held to -15..15 by a metal-only fix on the base's spare cells

include = ["signoff/itd.limits.toml", "signoff/itd_common.toml"]
name = "itd_metal_eco"
patience = 3
design = "build/metal_eco/design.json"

[files]
synth = "build/metal_eco/synth/itd.v"
def = "build/metal_eco/6_final.def"
gds = "build/metal_eco/6_final.gds"

# what the fix keeps of the base layout
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets: the 91 whose pins the fix changes (33 new nets of the spare gates, 41 nets of the
# slot register, the loaded values and the replacement flag that gain or lose a pin, and
# 17 tie nets that the taken spares leave), and 9 for neighbours that the router moves, a
# tenth of those. The trial routes on scratch copies of run R27's database and of release
# 3.4's base (run R32) each moved 4.
[[goal]]
figure = "nets_rerouted"
max = 100

# power bound of release 3.0, as for the base
[[goal]]
figure = "power_mw"
max = 97.0

# command port runs and the symmetric range case, on the copied testbench
[[extra_bench]]
top = "itd_tb"
files = ["build/metal_eco/src/tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=command_det_reset", "+test=command_reset_edges", "+test=command_window", "+test=llr_range"]

# hand-off views, as make metal-eco-views writes them from the fix's final database
[[rebuilt]]
committed = "views/itd.lef"
built = "build/metal_eco/views/itd.lef"

[[rebuilt]]
committed = "views/itd_func_ss.lib"
built = "build/metal_eco/views/itd_func_ss.lib"

[[rebuilt]]
committed = "views/itd_func_tt.lib"
built = "build/metal_eco/views/itd_func_tt.lib"

[[rebuilt]]
committed = "views/itd_func_ff.lib"
built = "build/metal_eco/views/itd_func_ff.lib"

[[rebuilt]]
committed = "views/itd_func_ss.sdc"
built = "build/metal_eco/views/itd_func_ss.sdc"

[[rebuilt]]
committed = "views/itd_func_tt.sdc"
built = "build/metal_eco/views/itd_func_tt.sdc"

[[rebuilt]]
committed = "views/itd_func_ff.sdc"
built = "build/metal_eco/views/itd_func_ff.sdc"

[[rebuilt]]
committed = "views/itd_shift_ss.lib"
built = "build/metal_eco/views/itd_shift_ss.lib"

[[rebuilt]]
committed = "views/itd_shift_tt.lib"
built = "build/metal_eco/views/itd_shift_tt.lib"

[[rebuilt]]
committed = "views/itd_shift_ff.lib"
built = "build/metal_eco/views/itd_shift_ff.lib"

[[rebuilt]]
committed = "views/itd_shift_ss.sdc"
built = "build/metal_eco/views/itd_shift_ss.sdc"

[[rebuilt]]
committed = "views/itd_shift_tt.sdc"
built = "build/metal_eco/views/itd_shift_tt.sdc"

[[rebuilt]]
committed = "views/itd_shift_ff.sdc"
built = "build/metal_eco/views/itd_shift_ff.sdc"
