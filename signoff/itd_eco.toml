# Sign-off configuration of release 2.1, the registered command port as a functional ECO
# on release 2.0's final routed database

include = ["signoff/itd.limits.toml", "signoff/itd_common.toml"]
name = "itd_eco"
patience = 3
design = "eco/design.json"

[files]
synth = "build/eco/synth/itd.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# what the ECO keeps of release 2.0's layout
# The removed cells are those that make eco lists in build/eco/eco_removed.txt (written
# here by make eco-frozen-list), with the register that the new RTL lacks.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_output_stage.u_command_parser.port_*",
  "u_output_stage.u_command_parser.det_onset_late*",
  "u_output_stage.u_command_parser.resync_before*",
  "eco_cmd_clock_buffer",
  "u_output_stage._3277_",
  "u_output_stage._3279_",
  "u_output_stage._3280_",
  "u_output_stage._4074_",
  "u_output_stage._4090_",
  "u_output_stage._4091_",
  "u_output_stage._4092_",
  "u_output_stage._4094_",
  "u_output_stage._4095_",
  "u_output_stage._4096_",
  "u_output_stage._4098_",
  "u_output_stage._4099_",
  "u_output_stage._4100_",
  "u_output_stage._4101_",
  "u_output_stage._4076_",
  "u_output_stage._4078_",
  "u_output_stage._4081_",
  "u_output_stage._4082_",
  "u_output_stage._4083_",
  "u_output_stage._4084_",
  "u_output_stage._4086_",
  "u_output_stage._4088_",
  "u_output_stage._4089_",
  "u_output_stage._4176_",
  "u_output_stage._4171_",
  "u_output_stage._4167_",
  "rebuffer5708",
  "u_output_stage._3278_",
  "u_output_stage._3276_",
  "u_output_stage._4080_",
  "u_output_stage._4079_",
  "u_output_stage._4093_",
  "u_output_stage._4097_",
  "u_output_stage._4077_",
  "u_output_stage._4085_",
  "u_output_stage._4087_",
  "u_output_stage._4175_",
  "u_output_stage._4174_",
  "u_output_stage._4170_",
  "u_output_stage._4163_",
  "u_output_stage._4166_",
  "u_output_stage._3275_",
  "u_output_stage._4073_",
  "rebuffer5707",
  "u_output_stage._2436_",
  "u_output_stage._4173_",
  "u_output_stage._2422_",
  "u_output_stage._4162_",
  "u_output_stage._4165_",
  "u_output_stage._2421_",
  "u_output_stage._4072_",
  "u_output_stage._4075_",
  "u_output_stage._2420_",
  "u_output_stage._4071_",
  "u_output_stage._4164_",
  "u_output_stage._3274_",
]
reason = "The port register and the registered det onset are the 26 flops that the patched RTL adds, clocked through eco_cmd_clock_buffer, one added buffer of the parser's leaf cell on that leaf's input net. resync_before is the register that the patched RTL no longer has. The other cells are the old decode of the command port and its repair buffers, which drive nothing once the configuration and resync registers take their data from the port register, and are removed as dead."

# the ECO's own bounds, set from the count in the run record of its first run
# Cells: the patch's 64 gates and 26 flops, the added clock buffer, one hold buffer for
# each of the 25 port flops, and three buffers for each of the two listed memory inputs.
[[goal]]
figure = "cells_added"
max = 122

# The old decode of the command port, 56 gates with its repair buffers, and resync_before.
[[goal]]
figure = "cells_removed"
max = 57

[[goal]]
figure = "cells_moved"
max = 0

# Nets: the 242 of the trial route on a scratch copy (the patch's new nets, the nets whose
# pins it changed, among them the clock, scan and scan-enable nets that the new flops join,
# and the nets of the removed cells), one more for each port flop's hold buffer and each
# further memory buffer, and 24 for neighbours that a later route may move, a tenth of the
# patch's own nets, although the trial moved none.
[[goal]]
figure = "nets_rerouted"
max = 294

# command port runs of release 2.1, beside the twelve of the patched testbench
[[extra_bench]]
top = "itd_tb"
files = ["build/eco/src/tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=command_det_reset", "+test=command_reset_edges", "+test=command_window"]

# hand-off views of release 2.1, as make eco-views writes them from the ECO's final database
[[rebuilt]]
committed = "views/itd.lef"
built = "build/eco/views/itd.lef"

[[rebuilt]]
committed = "views/itd_func_ss.lib"
built = "build/eco/views/itd_func_ss.lib"

[[rebuilt]]
committed = "views/itd_func_tt.lib"
built = "build/eco/views/itd_func_tt.lib"

[[rebuilt]]
committed = "views/itd_func_ff.lib"
built = "build/eco/views/itd_func_ff.lib"

[[rebuilt]]
committed = "views/itd_func_ss.sdc"
built = "build/eco/views/itd_func_ss.sdc"

[[rebuilt]]
committed = "views/itd_func_tt.sdc"
built = "build/eco/views/itd_func_tt.sdc"

[[rebuilt]]
committed = "views/itd_func_ff.sdc"
built = "build/eco/views/itd_func_ff.sdc"

[[rebuilt]]
committed = "views/itd_shift_ss.sdc"
built = "build/eco/views/itd_shift_ss.sdc"

[[rebuilt]]
committed = "views/itd_shift_tt.sdc"
built = "build/eco/views/itd_shift_tt.sdc"

[[rebuilt]]
committed = "views/itd_shift_ff.sdc"
built = "build/eco/views/itd_shift_ff.sdc"

[[rebuilt]]
committed = "views/itd_shift_ss.lib"
built = "build/eco/views/itd_shift_ss.lib"

[[rebuilt]]
committed = "views/itd_shift_tt.lib"
built = "build/eco/views/itd_shift_tt.lib"

[[rebuilt]]
committed = "views/itd_shift_ff.lib"
built = "build/eco/views/itd_shift_ff.lib"
