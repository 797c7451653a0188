# Tautog-ITD detector, flat block itd: the specification's limits

kind = "block"
kit = "asap7"

# ceiling at twice the planned 48,000 instances
cells = 96000

# fab_clk is det_clk divided by two outside the block, phase-aligned
related_clocks = [["det_clk", "fab_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static drop assumes these macro powers
[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram7_256x256 = 6.0 }

# clocks, functional mode
[[timing.clock]]
name = ["det_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 2.2857
uncertainty_ns = [0.008, 0.070]

# scan shift; setup uncertainty taken as the largest functional one
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# ADC interface, west edge
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func"]
input_ns = [0.060, 1.030]

# command and LLR interfaces, east edge
[[timing.port]]
name = ["cmd_*", "llr_*"]
modes = ["func"]
input_ns = [0.040, 0.800]
output_ns = [-0.030, 1.000]

# write-back pass-through, north to south
[[timing.port]]
name = ["wb_in*"]
modes = ["func"]
input_ns = [0.020, 0.700]

[[timing.port]]
name = ["wb_out*"]
modes = ["func"]
output_ns = [0.020, 0.700]

# sustained throughput: det_clk cycles per detected sector, with the next
# sector always buffered whole before the engines come free
[[goal]]
figure = "bench_sector_cycles"
max = 21000

# the top zone's 1.75 GS/s covered: no sector dropped with sectors back to
# back at the ADC port at line rate and the decoder always ready
[[goal]]
figure = "bench_dropped_sectors"
max = 0

# outline of the four-engine grade: 53% starting utilization of its
# synthesized netlist, near square, a die of 295.92 um on a side
[[goal]]
figure = "die_area_um2"
max = 87569
