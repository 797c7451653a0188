R01 First synthesis and the engine count
========================================

Run R01 synthesized the whole RTL at commit 5dcc99a at the slow corner, once
for each engine count the specification allows (``make synth`` with
``NUM_ENGINES`` set on the command line and a results folder of its own).
It decided NUM_ENGINES.

.. list-table:: Synthesized cells by engine count
   :header-rows: 1

   * - NUM_ENGINES
     - Cells
     - Registers
     - Area (um2, memories included)
   * - 3
     - 71,189
     - 17,572
     - 42,741
   * - 4
     - 90,309
     - 22,211
     - 45,351
   * - 5
     - 109,771
     - 26,852
     - 48,031

.. list-table:: Cells by unit at three engines
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - u_ingest
     - 1,788
     - 1,500
   * - u_sample_buffer (with the detect sequencer)
     - 5,092
     - 800
   * - g_engine[0..2].u_trellis_engine
     - 17,509, 17,404, 17,472
     - 11,500 each
   * - u_offset_smoother
     - 4,519
     - 3,500
   * - u_llr_store
     - 3,367
     - 3,000
   * - u_output_stage
     - 2,422
     - 2,500
   * - u_wb_pipe
     - 1,588
     - 1,100
   * - wrappers and top
     - 28
     - 100

The engine is about half again its planned size. Its 32-entry store of
forward metrics alone takes about 7,100 cells, because every enabled
register of the kit costs a flop, an inverter on its inverted-only output and
a hold multiplexer. Three engines (71,189 cells) come nearest the planned
48,000 instances, so NUM_ENGINES is 3, as the plan foresaw. Four engines
would stay under the ceiling of 96,000 cells but lie farther from the plan.

Three engines take about 24,900 det_clk cycles per sector, above the goal
of 21,000. The testbench's workload run measured ``bench_sector_cycles`` of
26,032 at the ports (last ADC word to ``llr_last``), so the goal stands as
pending with that figure. At the top zone's line rate the detector keeps up
with about 85% of the sectors (21,065 ns of arrival against about 24,900
cycles of detection). The others arrive while both sample groups are busy and
are dropped with a drop beat, which the requirements accept for three
engines (about 1.48 GS/s without loss).

Not run here: placement, timing with wires, and any engine-area reduction.
A clock gate for each row of the engine's metric store would save about a
quarter of the engine's cells but adds about a hundred gated clock branches,
which the clock tree balances poorly. It was not taken.
