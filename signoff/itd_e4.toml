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
