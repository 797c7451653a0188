# Sign-off settings that every build of the itd block shares

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports: in func each is timed on its chain's clock, in shift on scan_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.050, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.500, 3.000]
output_ns = [0.0, 3.000]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ADC FIFO, adc_clk to det_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_adc_fifo.write_gray*", "u_ingest.u_adc_fifo.flush_report"]
reason = "Gray write pointer and the adc side's flush report, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_adc_fifo.storage*"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer"

# det_clk to adc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_adc_fifo.flush_request"]
reason = "the det side's flush request, held until the adc side reports, through a two-flop sync_cell"

# raw resets
[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "det_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset enters only the two flops of its domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "det_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in shift every domain runs on scan_clk, and each raw reset still enters only its reset_sync"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# command word bits that no opcode uses
[[allow]]
what = "unread_input"
names = ["cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "bits 27:20 of a command word carry no field in any opcode of the interface specification, so they are read by nothing"

# token queue runs of both grades
# Their expected streams hold at three and at four engines, so they stand here and not in itd_e4.toml.
[[extra_bench]]
top = "itd_tb"
files = ["tests/tb/itd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resyncs_in_detection", "+test=sectors_after_full_queue", "+test=resync_pairs_in_detection"]

# token queue run of both grades on the testbench for longer runs
# Its plans repeat blocks of steps, which the top-level testbench's plans of 256 steps
# cannot, so it runs on the bench that make writes from the top-level one and
# tests/tb/itd_long_tb.patch (make long-tb).
[[extra_bench]]
top = "itd_long_tb"
files = ["build/tb/itd_long_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sector_after_full_token_memory"]
