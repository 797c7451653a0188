R15 Merge of release 2.1 and power breakdown
============================================

Run R15 opens release 3.0, the power re-spin of release 2.1. It has two parts,
and neither builds a layout. The first checks the merge of release 2.1 into the
main line (commit 3bde16d, with 45b0daa for the bad inputs, merged as d2ebdf5).
The second reads release 2.1 as signed off in run R14 (commit 1b85e18) and
gives the power by group and unit, the enabled register banks, the gate size and
delay, and the saving from which the power goal was set before the first gated
layout.

Merge
-----

Commit 3bde16d puts release 2.1's command port, testbench and unit bench
patches into rtl/ and tests/, in place of the patches in eco/ that make applied
to a copy. Release 2.1's patched copy is the one that make built for run R14,
with the patches ``eco/*.patch`` applied in sorted order. It was also rebuilt
from 1b85e18 with ``patch -p1`` and found equal to R14's. The copy was compared
with the merged tree by ``diff -r`` and by a SHA-256 of each file.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files in the copy
     - Files merged
     - Equal
     - Only merged
   * - rtl/
     - 42
     - 42
     - 42
     - 0
   * - tests/
     - 141
     - 142
     - 141
     - 1
   * - model/
     - 4
     - 4
     - 4
     - 0

All 187 files of the copy are equal. The one extra file is
tests/unit/command_parser/mutants.py, the parser's mutant script, which moved
out of eco/ and no longer patches a copy. The top-level testbench and the three
command port case folders were locked again as release 2.1 ran them, before the
merge, and ``signoff lock`` printed::

   pass files: 0 of 91 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The checks below ran on the merged tree, before any change to synthesis.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``bash tests/run_bench.sh -b build/bench``
     - 15 of 15 pass (the twelve runs of design.json and command_det_reset,
       command_reset_edges, command_window), 22 s after a 17 s build
   * - ``for s in tests/unit/*/run.sh; do bash $s; done``
     - all nine unit benches pass, 3.5 minutes
   * - ``python3 tests/unit/command_parser/mutants.py --work
       build/parser_mutants --jobs 4``
     - 39 caught, 0 survived, 5 argued equivalent of 44, and both naive port
       registers fail the bench, 3.0 minutes
   * - ``bash tests/run_bad_inputs.sh build/bad_inputs``
     - both bad inputs caught, 35 s with both builds
   * - ``python3 -m pytest -q tests/test_model.py``
     - 30 passed
   * - ``signoff run signoff/itd.toml --only
       lock,design,bench,mutants,coverage --out build/signoff/function``
     - PARTIAL, with lock, design, bench, coverage and mutants passing, 9.3
       minutes on four cores

The sign-off takes at most twelve runs in its design file, so design.json keeps
the twelve locked runs, and the three command port runs stand in an
[[extra_bench]] of signoff/itd_common.toml. The sign-off runs them in its
coverage and mutant checks, where each ended in BENCH PASS, but does not judge
them as runs. tests/run_bench.sh with no names judges all fifteen.

.. list-table::
   :header-rows: 1

   * - Figure (run)
     - Release 2.1 (R14)
     - Merged tree
   * - sector_cycles (detector_period)
     - 18,608
     - 18,608
   * - dropped_sectors (workload)
     - 0 of 4
     - 0 of 4
   * - line_rate_sector_cycles, latency_cycles (workload)
     - 21,066, 18,935
     - 21,066, 18,935
   * - det_recovery_word_ps, det_recovery_command_ps (reset_det)
     - 16,932, 5,700
     - 16,932, 5,700
   * - Configuration window over 18 cases (command_window)
     - new up to 2.207 ns, old from 2.423 ns
     - new up to 2.207 ns, old from 2.423 ns
   * - Mutants, all (sign-off)
     - 28 of 30
     - 28 of 30 (27 by design.json's runs alone), 1 proved equivalent
   * - Mutants, control (sign-off)
     - 19 of 20
     - 19 of 20 (19 alone), 1 proved equivalent
   * - Lines, branches (sign-off)
     - 99.6%, 99.3%
     - 99.6% (1,648 of 1,655), 99.3% (753 of 758)

The survivors are mutants 26 (rtl/detect_release.sv:55), 29
(rtl/beat_fifo.sv:60) and 96 (rtl/window_fetch.sv:144), which the unit benches
catch.

The naive port register of command_det_reset was written against release 2.0's
parser and no longer applies. tests/cases/command_det_reset/naive_port_merged.patch
carries it over: it was made by applying naive_port.patch to the parser of
1b85e18 and taking the difference from the merged parser, and applied to the
merged parser it gives the same file. tests/run_bad_inputs.sh runs both bad
inputs of release 2.1 on copies of the sources, and make ci-units runs it after
the parser's mutants.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - naive_port_merged.patch, run command_det_reset
     - fails: a drop beat at stream step 4 where a marker is due, then the
       200 µs watchdog
   * - command_window with release 2.0's limits (expect.hex line
       0c000fa000001b58)
     - fails on cases 4, 5 and 8, old configuration with the command 3.133,
       2.813 and 3.563 ns after the first word

Power of release 2.1
--------------------

R14's sign-off power check ran the workload run (105,328.3 ns, det_clk at
1 ns, fab_clk at 2 ns, adc_clk at 2.2857 ns) at TT and reported 107.59 mW.
``scripts/power_breakdown.py`` sums R14's per-instance power table by group
and by unit, and finds the clock network by tracing it from the clock ports
through the routed netlist. The memories carry their Liberty power plus the
figures that the limits file states for them (3.0 mW for each 2048x39 and
6.0 mW for the 256x256, 33.0 mW in all), as the sign-off adds them. The sum is
107.588 mW.

.. list-table:: Power by group, R14, TT (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Stated (mW)
     - Total (mW)
   * - Clock network
     - 1,108
     - 3.146
     - 7.181
     - 0.002
     - 0
     - 10.330
   * - Sequential
     - 22,247
     - 26.008
     - 1.483
     - 0.006
     - 0
     - 27.497
   * - Combinational
     - 76,731
     - 2.753
     - 6.843
     - 0.015
     - 0
     - 9.611
   * - Macros
     - 10
     - 25.629
     - 0.232
     - 1.289
     - 33.000
     - 60.150
   * - Total
     -
     -
     -
     - 1.312
     -
     - 107.588

The clock network holds the clock buffers and inverters, the three root clock
muxes and the smoother's clock gate, and its switching power includes the
charge of every register clock pin. The sequential group is all power of the
flops, most of it the internal energy of their clock pins.

.. list-table:: Power by unit, R14, TT (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - Unit
     - Cells
     - Cells (mW)
     - Macro Liberty (mW)
     - Macro stated (mW)
     - Total (mW)
   * - Ingest
     - 1,772
     - 0.558
     - 0
     - 0
     - 0.558
   * - Sample buffer
     - 5,618
     - 2.045
     - 17.110
     - 18.000
     - 37.155
   * - Trellis engine 0
     - 17,675
     - 6.797
     - 0
     - 0
     - 6.797
   * - Trellis engine 1
     - 17,679
     - 6.826
     - 0
     - 0
     - 6.826
   * - Trellis engine 2
     - 17,689
     - 6.770
     - 0
     - 0
     - 6.770
   * - Trellis engine 3
     - 17,674
     - 6.752
     - 0
     - 0
     - 6.752
   * - Offset smoother
     - 4,546
     - 0.618
     - 1.532
     - 6.000
     - 8.150
   * - LLR store
     - 3,978
     - 1.348
     - 8.509
     - 9.000
     - 18.857
   * - Output stage
     - 2,397
     - 0.831
     - 0
     - 0
     - 0.831
   * - Write-back pipe
     - 1,586
     - 1.002
     - 0
     - 0
     - 1.002
   * - Clock tree
     - 1,108
     - 10.330
     - 0
     - 0
     - 10.330
   * - Other
     - 8,374
     - 3.561
     - 0
     - 0
     - 3.561
   * - Total
     -
     -
     -
     -
     - 107.588

Other holds the cells that the router and the ECO placed at the top level
(rebuffer, hold, port and load cells), which carry no unit name.

Enabled register banks
----------------------

Load fractions come from the workload run on the merged RTL with
``scripts/enable_probe.sv`` bound into the units, which counts the cycles in
which each enable is high. The run passed with the same figures as R14's
activity run (BENCH PASS, 4 sectors matched, line_rate_sector_cycles 21,066). A
fraction is of det_clk cycles (105,328), except for the ADC FIFO, whose is of
adc_clk cycles (46,082). The fraction of an entry bank is the mean over its
entries.

The slack is the worst setup slack at SS in R14 of any path through the bank's
load-enable mux select into the bank's flops, timed by
``scripts/enable_slack.tcl`` on R14's routed database with its SS parasitics,
the sign-off's SS Liberty set and constraints/func.sdc (5% OCV). The select pins
are the mux inputs that two or more flops of one entry share. Widths are per
engine where the unit repeats.

.. list-table:: Enabled register banks (``scripts/bank_table.py``)
   :header-rows: 1

   * - Unit
     - Register
     - Bits
     - Enable
     - Load fraction
     - Slack (ps)
     - Selected
   * - Trellis engine
     - ``u_metric_store.entries``
     - 2,016 x 4
     - ``advance && alpha_write_address == i``
     - 0.0310
     - 192.3
     - yes
   * - Trellis engine
     - ``u_sample_store.entries``
     - 192 x 4
     - ``advance && front_address == i``
     - 0.0310
     - 269.0
     - yes
   * - Trellis engine
     - ``u_window_fetch.u_*_stream.buffer_data``, ``buffer_layout``
     - 344 x 4
     - ``fill_valid && fill_pointer == i``
     - 0.0346
     - 328.8
     - yes
   * - Trellis engine
     - ``u_window_fetch.u_*_stream.commands``
     - 68 x 4
     - ``command_push && command_write == i``
     - 0.0109
     - 174.6
     - yes
   * - Trellis engine
     - ``queue``
     - 112 x 4
     - ``accept && queue_write == i``
     - 0.0109
     - 277.0
     - yes
   * - Trellis engine
     - ``forward_command``, ``forward_levels``, ``backward_command``,
       ``backward_levels``
     - 240 x 4
     - ``advance && step == 31``
     - 0.0309
     - 219.2
     - yes
   * - Trellis engine
     - ``backward_start``
     - 80 x 4
     - ``advance && step == 16``
     - 0.0309
     - 214.0
     - yes
   * - Trellis engine
     - ``llr_wr_*``
     - 51 x 4
     - ``advance && llr_push``
     - 0.0547
     - 299.5
     - yes
   * - Trellis engine
     - ``tail_*``
     - 35 x 4
     - ``advance && llr_valid[3] && step == 3``
     - 0.0219
     - 301.7
     - yes
   * - Trellis engine
     - ``st_window``, ``st_sum``
     - 22 x 4
     - ``advance && statistic_push``
     - 0.0109
     - 179.6
     - yes
   * - Trellis engine
     - ``intake_*``
     - 14 x 4
     - ``accept``
     - 0.0219
     - 453.1
     - no
   * - Trellis engine
     - ``packing``
     - 30 x 4
     - ``advance && llr_valid[4]``
     - 0.7000
     - 238.3
     - no
   * - Trellis engine
     - ``u_segment_statistic.accumulated``
     - 11 x 4
     - ``advance && result_valid``
     - 0.7000
     - 236.7
     - no
   * - Trellis engine
     - branch metrics (warm, forward, backward)
     - 288 x 4
     - ``advance``
     - 0.9905
     - 74.9
     - no
   * - Trellis engine
     - ACS array metrics (warm, forward, backward)
     - 240 x 4
     - ``advance``
     - 0.9905
     - 160.2
     - no
   * - Trellis engine
     - ``u_llr_unit`` stages
     - 105 x 4
     - ``advance``
     - 0.9905
     - 95.9
     - no
   * - Trellis engine
     - ``alpha``, ``alpha_write_address``, ``backward_sample``,
       ``sample_delay``
     - 98 x 4
     - ``advance``
     - 0.9905
     - 150.6
     - no
   * - Trellis engine
     - ``u_segment_statistic.partial``
     - 39 x 4
     - ``advance``
     - 0.9905
     - 170.1
     - no
   * - Ingest
     - ``u_adc_fifo.storage``
     - 384
     - ``write_enable && write_binary[3:0] == i`` (adc_clk)
     - 0.0500
     - 1,335.8
     - yes
   * - Ingest
     - ``u_ingest_framer.hold``
     - 24
     - ``word_take && phase != 2``
     - 0.2333
     - 343.4
     - no
   * - Sample buffer
     - ``u_detect_sequencer.win_cmd``
     - 224
     - ``load[i]``
     - 0.0219
     - 334.8
     - yes
   * - Sample buffer
     - ``near_data``
     - 216
     - ``read_issued[i]``
     - 0.1846
     - 213.5
     - no
   * - Sample buffer
     - ``rd_data``
     - 144
     - ``|served_delay3[i]``
     - 0.2770
     - 411.6
     - no
   * - Sample buffer
     - ``macro_data``
     - 72
     - ``mapped_valid && mapped_group == i``
     - 0.1167
     - 462.4
     - no
   * - LLR store
     - ``g_writer[*].u_writer_queue.a_*``
     - 51 x 4
     - ``accept``
     - 0.0547
     - 376.3
     - yes
   * - LLR store
     - ``g_writer[*].u_writer_queue.b_*``
     - 63 x 4
     - ``a_moves``
     - 0.0547
     - 276.0
     - yes
   * - LLR store
     - ``g_writer[*].u_writer_queue.c_*``
     - 63 x 4
     - ``b_moves``
     - 0.0547
     - 281.0
     - yes
   * - Output stage
     - ``u_beat_fifo.storage``
     - 252
     - ``push && write_pointer == i``
     - 0.0292
     - 224.6
     - yes
   * - Output stage
     - ``u_handover.slot_beat``
     - 42
     - ``load_slot``
     - 0.1750
     - 385.4
     - no
   * - Output stage
     - ``u_reader.previous_word``
     - 35
     - ``word_arrives``
     - 0.2187
     - 482.8
     - no

The engine's ``advance`` is high in 0.9905 of det_clk cycles, because the engine
steps through its slots whenever no sample is missing and no output is held,
between windows too. Each metric-store entry loads in 0.0310 of cycles (highest
entry 0.0313), and each sample-store entry in the same share. The token queue's
``entry_count`` (96 bits, three enables per entry) was not counted and is left
ungated.

Selection
---------

A bank is selected when its load fraction is at most about 0.06 and each gate
covers at least 6 flops, so that the flops' clock energy in the idle cycles is
several times the gate's own. Banks on ``advance`` alone load in 99% of cycles
and are never selected. ``packing``, ``accumulated`` and the sample buffer and
output stage banks at 0.12 to 0.28 save little, and the intake registers (14
bits on one enable) are too small to matter. The selection is 14,208 flops
behind 604 gates, with each 63-bit metric entry split over two gates. The
port registers, the synchronizers, the smoother's registers and the write-back
stages are never selected.

Synthesis took gates on part of the selection: 460 gates over 11,541 flops,
every one on ``ICGx5_ASAP7_75t_L``. It left the window fetch buffers and the
command queue ungated, reporting their enables as late or untimed (454 bits per
engine), and took no enable at the ADC FIFO storage, the detect sequencer's
``win_cmd``, the LLR writer queues and the beat FIFO storage. Of the slot
commands and levels it gated 872 of the 960 flops, and of the statistic
registers ``st_sum`` alone.

Gating slack
------------

The gating check needs the gate's delay, by which its clock leads its flops,
plus its enable setup less the flop's D setup (32.9 ps for
``SDFHx1_ASAP7_75t_R`` at SS). That is 70.2 ps for ``ICGx5_ASAP7_75t_L`` at 32
flops. The worst metric-store enable path in R14 starts at ``step[4]`` of engine
3, passes the ``advance`` logic and the entry decode, and reaches the mux select
of entry 6 with +192.3 ps at SS. The worst sample-store entry has +269.0 ps, and
the least slack of any selected bank is +174.6 ps (window fetch commands). The
mux select to D delay (53.0 ps on the worst path) also leaves the path. Every
selected bank therefore has the gating slack in R14 with more than 100 ps to
spare, and no enable is registered earlier in the RTL. The check must be
repeated on the gated netlist, because synthesis restructures the enable logic.

Gate delay
----------

``scripts/clock_gate_budget.py`` interpolates the kit's SS LVT and RVT tables.
The load of a gate is its flops' clock pins (0.448 fF for ``SDFHx1_ASAP7_75t_R``
and 0.447 fF for ``DFFHQNx1_ASAP7_75t_R`` at SS) plus 0.124 fF of leaf wire a
flop, the mean over R14's 1,023 leaf nets of their SS wire capacitance per
clock pin. The gate's clock input slew is 42 ps, the slew at R14's leaf buffer
inputs. The leaf buffer ``BUFx16f_ASAP7_75t_L`` drives 27.5 fF on average in
R14, at which it takes 36.8 ps. Most of R14's leaves are ``BUFx4`` (667 nets,
9.1 fF) and ``BUFx8`` (311 nets, 19.7 fF) LVT buffers.

.. list-table:: Gate delay CLK to GCLK at SS and gating need (``scripts/clock_gate_budget.py``)
   :header-rows: 1

   * - Gate (LVT)
     - 16 flops (ps)
     - 32 flops (ps)
     - 63 flops (ps)
     - Slew at 32 (ps)
     - Enable setup (ps)
     - Need at 32 (ps)
   * - ICGx1
     - 63.4
     - 109.9
     - 199.7
     - 214.0
     - 52.6
     - 129.6
   * - ICGx2
     - 43.5
     - 67.0
     - 112.1
     - 109.6
     - 52.7
     - 86.8
   * - ICGx2p67DC
     - 35.0
     - 52.6
     - 86.4
     - 83.9
     - 92.0
     - 111.7
   * - ICGx3
     - 39.2
     - 55.0
     - 85.2
     - 75.7
     - 52.8
     - 75.0
   * - ICGx4
     - 38.0
     - 50.1
     - 72.9
     - 58.9
     - 52.8
     - 70.0
   * - ICGx4DC
     - 29.9
     - 41.8
     - 64.4
     - 57.4
     - 92.2
     - 101.2
   * - ICGx5
     - 38.4
     - 48.5
     - 67.1
     - 50.2
     - 54.5
     - 70.2
   * - ICGx5p33DC
     - 27.1
     - 36.2
     - 53.3
     - 44.2
     - 92.1
     - 95.4
   * - ICGx6p67DC
     - 26.1
     - 33.6
     - 47.3
     - 36.6
     - 92.2
     - 92.9
   * - ICGx8DC
     - 25.6
     - 31.9
     - 43.5
     - 31.6
     - 92.1
     - 91.2

``ICGx5_ASAP7_75t_L`` takes 48.5 ps at 32 flops, 11.7 ps more than the leaf
buffer, and its enable setup of 54.5 ps keeps the gating need at 70.2 ps. Its
clock pin is 2.27 fF, against 6.17 fF for every DC gate, so it draws 1.53 fJ a
cycle when idle against 3.70 fJ, about 1.3 mW less over 604 gates. The DC gates
match the leaf buffer within 5 ps but need 91 to 112 ps of enable slack. The
ICGx5 family was therefore chosen, and about 12 ps is budgeted in each domain's
insertion. scan_clk, at 324.4 ps in R14, has 25.6 ps of headroom.

Saving and power goal
---------------------

The energy below a gate is the flop's clock pin internal energy at TT
(1.099 fJ a cycle, the mean of the VDD and VSS tables over the functional
states of ``SDFHx1_ASAP7_75t_R``) plus its pin and leaf wire charge at 0.7 V
(0.294 fJ), 1.394 fJ a flop and cycle. This agrees with R14, in which a
metric-store flop draws 1.132 µW of internal power at 1 GHz and its data
changes in 3% of cycles. Each flop saves that energy in the cycles in which its
bank does not load. Each gate costs its idle energy (1.53 fJ) in every cycle
and its passing energy (2.51 fJ at 32 flops) in the cycles in which it passes.
The removed load-enable muxes are not counted.

.. list-table:: Estimated saving at the workload run's clock rates (``scripts/clock_gate_budget.py``)
   :header-rows: 1

   * - Bank
     - Flops
     - Gates
     - Load fraction
     - Below (mW)
     - Gates (mW)
     - Saving (mW)
     - Counted in the goal (mW)
   * - Metric store
     - 8,064
     - 256
     - 0.0310
     - 10.890
     - 0.407
     - 10.483
     - 10.483
   * - Sample store
     - 768
     - 128
     - 0.0310
     - 1.037
     - 0.204
     - 0.834
     - 0.834
   * - Window fetch buffers
     - 1,376
     - 64
     - 0.0346
     - 1.851
     - 0.102
     - 1.749
     - 0
   * - Window fetch commands
     - 272
     - 16
     - 0.0109
     - 0.375
     - 0.025
     - 0.350
     - 0.350
   * - Command queue
     - 448
     - 16
     - 0.0109
     - 0.618
     - 0.025
     - 0.593
     - 0
   * - Slot commands and levels
     - 960
     - 32
     - 0.0309
     - 1.296
     - 0.051
     - 1.246
     - 1.132 (872 of 960 flops)
   * - ``backward_start``
     - 320
     - 12
     - 0.0309
     - 0.432
     - 0.019
     - 0.413
     - 0.413
   * - ``llr_wr_*``
     - 204
     - 8
     - 0.0547
     - 0.269
     - 0.013
     - 0.256
     - 0.256
   * - ``tail_*``
     - 140
     - 8
     - 0.0219
     - 0.191
     - 0.013
     - 0.178
     - 0.178
   * - ``st_window``, ``st_sum``
     - 88
     - 4
     - 0.0109
     - 0.121
     - 0.006
     - 0.115
     - 0.058 (``st_sum``)
   * - ADC FIFO storage (437.5 MHz)
     - 384
     - 16
     - 0.0500
     - 0.222
     - 0.011
     - 0.211
     - 0
   * - ``win_cmd``
     - 224
     - 8
     - 0.0219
     - 0.305
     - 0.013
     - 0.293
     - 0
   * - LLR writer queues
     - 708
     - 24
     - 0.0547
     - 0.933
     - 0.039
     - 0.894
     - 0
   * - Beat FIFO storage
     - 252
     - 12
     - 0.0292
     - 0.341
     - 0.019
     - 0.322
     - 0
   * - Total
     - 14,208
     - 604
     -
     - 18.881
     - 0.947
     - 17.935
     - 13.703

The whole selection would save about 17.9 mW, and the metric store alone about
10.5 mW. The goal counts only the banks that synthesis gated, 13.7 mW, which
takes R14's 107.59 mW to 93.9 mW. The goal keeps 3.1 mW of that for what the
estimate leaves out: the tree above the gates rebuilt to the new leaves, the
gates' enable logic, and hold repair on a new netlist. ``power_mw`` is
therefore at most 97.0 mW at TT on the workload run (signoff/itd_e4.toml,
commit 552e2cf). It was set before the first gated layout and is not raised
after a gated run.

Commands
--------

The figures above can be made again from a build of R14 (a clean clone of
1b85e18 with ``make signoff``), in which R14 below stands for the sign-off
folder of itd_eco (build/signoff/eco), and from the merged tree for the
workload run::

   python3 scripts/power_breakdown.py R14/power/instances.tsv R14/layout/final.v \
       signoff/itd.limits.toml --reported 107.588
   bash scripts/bank_loads.sh -b build/bank_loads -j 4 -s build/enable_slack.tsv
   python3 scripts/clock_gate_budget.py --wire-per-flop 0.124 --leaf-load 27.5 \
       --clock-slew-ss 42 --clock-slew-tt 25 --banks build/bank_loads/banks_gated.json

build/enable_slack.tsv is written by ``scripts/enable_slack.tcl`` in OpenROAD
(four threads), sourced after R14's SS Liberty set, its routed database, its SS
parasitics and constraints/func.sdc are read, with ``bank_spec`` set to
scripts/enable_slack_banks.txt and ``slack_table`` to the output file. The
probe run takes 18 s with its build, and its counters equal those of the
analysis run line for line.

What was run and what was not
-----------------------------

Run: the merge checks above; ``scripts/power_breakdown.py`` on R14's power
table and routed netlist; ``scripts/enable_slack.tcl`` on R14's database at SS;
the workload run with the enable probe (Verilator, merged RTL, passed);
``scripts/bank_table.py``; ``scripts/clock_gate_budget.py`` on the kit's
tables.

Not run: nothing that needs a gated netlist or a layout. Gate-level
simulation, equivalence, the layout's checks, the own checks and their bad
inputs, and the views' bad inputs did not run on the merged tree. The late
synchronizer outcome of a det reset is still forced only in the parser's unit
bench. The gate delays are table figures at an estimated load, not timed
paths, and neither the gating checks nor the gates' insertion were timed. The
leaf wire per flop (0.124 fF), the leaf buffer's mean load (27.5 fF) and the
leaf input slew (42 ps) were measured once on R14's SS parasitics and routed
netlist and enter the budget script as arguments. The TT clock slew of 25 ps
is an assumption, which moves the flop's internal energy by 0.001 fJ between 25
and 30 ps. The token queue's enables were not counted. The saving omits the
removed muxes and any change of the tree above the gates. The estimate counts
the bank table's widths (10,684 flops for the gated banks), while synthesis
reports 11,541 gated flops, and the difference is not broken down here. The
memories' power is the sign-off's estimate from Liberty and the stated figures.
