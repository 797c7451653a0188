R10 Four-engine grade, first layouts
====================================

Run R10 takes the four-engine grade from its RTL to a whole sign-off. It is
made of trial builds in scratch folders, which decided the window split, the
synthesis aim, the engine slices and the clock roots, and of the first whole
``make signoff`` in the main checkout at commit ede1bef, with the views that
it wrote committed at 5f44c31. Run R11 then repeated that build from a fresh
clone as the release run of 2.0.

Window split and synthesis aim
------------------------------

At four engines synthesis estimated det_clk missed by 111 ps on the engine's
window split, the long division of the window number by 3 between
intake_window and split_phase. The split is now a four-level prefix tree of
mod-3 residues with the same two-cycle latency (f6198cf), so command_reserve
and the detector's cycle counts did not move. The split's worst endpoint went
from -144.7 ps to +58.2 ps in synthesis's ideal-clock timing. The whole design
was then still estimated 16 ps short at four engines, on a soft-output path
(u_backward_array.metrics into u_llr_unit.first_stage), because synthesis
spends any time it has to spare on area and lands within a few picoseconds of
the period it aims at. It now aims at 95% of each period (c85c2ff).

.. list-table::
   :header-rows: 1

   * - Synthesis estimate of det_clk
     - Four engines
     - Three engines
   * - Long division, aim 100% (release 1.1 RTL)
     - -111 ps (intake_window to split_phase), 91,122 cells
     - +33 ps, 71,440 cells
   * - Prefix tree, aim 100%
     - -16 ps (backward metrics to llr_unit), 91,264 cells
     - +10 ps (LLR store read request to writer queue), 71,594 cells
   * - Prefix tree, aim 95%
     - +37 ps (split_window to the window stream's command queue), 92,072 cells
     - +68 ps (llr_unit to segment_statistic), 71,766 cells

Cell counts are standard cells, the ten memories left out, as the synthesis
log gives them less ten. The aim added 808 cells and 38 um2 at four engines.
Four engines have 22,222 registers and three 17,581.

Engine slices
-------------

The floorplan script sized each engine slice as the larger of its area at 0.6
density and a quarter of the band west of the corridor, which at four engines
would have run the slices past the write-back stages (finding FE-2). Each
slice is now sized on its engine's area after scan replacement at 0.65
density, and the floorplan stops if the slices pass the corridor or any region
overlaps another region or a memory (056e829). The CI floorplan check reads
the regions of the placed DEF and fails on an overlap, an engine past the
corridor or out of order, or a DEF without regions (49ca4e2). It was seen to
fail on tests/cases/own_checks/regions_overlap.def with seven faults.

In the first trial (release 1.1 RTL at four engines) each engine held
2,755.8 um2 after scan (2,443.7 before) in a slice of 37.80 x 112.16 um. The
slices ended 0.42 um short of the corridor at 162.70 um. Local density was
66.8 to 67.9% after placement and the clock tree, and the densest 10 um bin
75.6%. Global routing left 78 tracks over the adjusted capacity on 74 gcell
edges, none over the real capacity, and only 3 of the 71 congested edges lay
inside an engine slice. 65 to 68% was judged acceptable, so no slice runs into
the corridor. With the final RTL and aim the slices came out 0.44 um past the
corridor, and the ingest strip gave them 2 um (8 um in place of 10).

In the build at ede1bef the slices are 38.0 um wide, from 9.1 to 161.1 um,
each holding 17,884 synthesized cells.

Clock roots
-----------

The first four-engine clock tree (the same trial) measured scan_clk insertion
at 374.4 ps at SS on estimated wires, against 350 ps. The adc_clk registers
came last in shift: scan_clk's port buffer drove 126 um of wire to the adc_clk
root mux at the west edge, and adc_clk had been matched to det_clk in func,
where that wire is not on its path.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, SS, estimated wires
     - scan_clk insertion
     - scan_clk skew
   * - adc_clk mux at the west edge, matched in func (first trial)
     - 374.4 ps
     - 31.6 ps
   * - adc_clk mux beside the det_clk mux, matched in func
     - 337.1 ps
     - 97.0 ps (adc_clk registers 60 ps early)
   * - adc_clk mux beside the det_clk mux, its scan_clk input matched in shift
     - 342.1 ps
     - 32.5 ps

scan_clk now enters beside det_clk at the middle of the south edge, the adc_clk
mux stands beside the det_clk mux, and buffers on the mux's scan_clk input
match the adc_clk registers to det_clk in shift (ede1bef). The clock means are
taken from ``report_arrival`` per sink.

Whole sign-off at ede1bef
-------------------------

``make signoff`` in the main checkout (build from synthesis on) ended::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS itd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own: 0 of 8 checks failed
    views: 2 checks of the views failed

The two views failures are the func and shift timing models at SS, each
5.7 ps more pessimistic than the routed netlist on cmd_data[30]'s input hold
(105.65 against 111.35 ps), against the views check's 5 ps. Written with the
model writer's timing of joint gate inputs turned off, the func model was
3.25 ps optimistic on the same check instead, which places the cause in the
writer (tools/README.rst, section Hand-off views). Both are listed in
signoff/pending.

Worst fetch-grant path of each engine (finding FE-1), SS, func, routed
netlist with the extracted wires of the views, from the sample buffer's
request registers to each engine's window_fetch:

.. list-table::
   :header-rows: 1

   * - Engine
     - Slack
     - Path
   * - 0
     - +127.3 ps
     - request_valid[0] to the warm-up stream's word register
   * - 1
     - +125.0 ps
     - request_valid[3] to the warm-up stream's word register
   * - 2
     - +150.4 ps
     - request_group[1] to the window stream's reserved count
   * - 3
     - +156.0 ps
     - request_group[2] to the window stream's reserved count

The worst setup path of the block, +55.8 ps at SS, runs inside engine 3 from
its step counter to the warm-up branch metrics. Global routing left 251 gcell
edges over the adjusted capacity by 259 tracks, none over the real capacity,
all east of the corridor at the foot of the forward-message memory.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, three engines
     - R10, four engines
   * - bench_sector_cycles (goal at most 21,000)
     - 24,704
     - 18,608
   * - bench_dropped_sectors (goal 0)
     - 1
     - 0
   * - Setup / hold slack, sign-off
     - +80.7 ps SS / +11.5 ps FF
     - +55.8 ps SS / +10.6 ps FF
   * - Own hold margin at FF, registers / memory inputs
     - 14.1 / 14.4 ps
     - 14.2 / 11.8 ps
   * - Insertion at SS: det, fab, adc, scan_clk
     - 299.6, 301.7, 287.4, 334.3 ps
     - 319.2, 293.0, 276.9, 324.4 ps
   * - det-fab mean gap, SS / FF
     - 12.9 / 14.4 ps
     - 0.0 / 6.4 ps
   * - Standard cells, synthesized / routed area
     - 71,440 / 11,794 um2
     - 92,072 / 15,137 um2
   * - Die
     - 82,530 um2
     - 87,569 um2 (295.92 um square)
   * - Power at TT, workload run
     - 94.98 mW
     - 107.55 mW
   * - IR drop, VDD / VSS
     - 0.71 / 0.60%
     - 1.09 / 0.95%
   * - Hold and delay cells
     - 0.5% (730)
     - 0.5% (1,084, 82.0 um2)
   * - Mutant survivors of the top-level bench
     - 19, 21, 26, 95
     - 20, 26, 29, 96

Not checked in R10: the release bars, the DRC draws with other seeds, and the
three-engine grade, which runs R11 and R12 cover.
