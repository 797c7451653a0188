R07 Clean closure run
=====================

Run R07 is ``make signoff`` from a fresh clone of commit ac4de03, with build/
linked to an empty folder: synthesis, floorplan, scan, grid, placement, clock
trees, routing, the hold repair on extracted routes, fill, GDS, picture and the
hand-off views, then the whole sign-off with ``--record`` (which wrote
runs/signoff.csv), the project's own checks and the views check. It took about
35 minutes from the clone to the end of the views check. The RTL is that of
b8353bd, the new RTL freeze.

Verdict: ``SIGNOFF OPEN itd (not signed off): 28 passed; open: goals``. The
only open item is the pending throughput goal. The own checks reported ``own:
0 of 8 checks failed``. The views check failed one of its 13 checks, the shift
model at SS (6.66 ps against 5 ps, listed in signoff/pending), so ``make
signoff`` ended with an error after all its steps had run.

What each fix changed
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Review row
     - Change
     - Effect in R07
   * - CR-1
     - det reset applied through a fab_clk register, cmd_ready from its copy
       (RTL)
     - reset_overlap and reset_det pass in the bench and in gate-level
       simulation of the synthesized and the final netlist
   * - CR-2
     - outcome of overlapping det and fab resets specified; the design met it
       with no further RTL change
     - reset_overlap passes (det first: drop beat; fab first and together:
       next marker)
   * - CR-3
     - a second hold repair on the extracted routes, to 14 ps, before fill;
       margins of 6 ps at registers and 11 ps at memory inputs specified
     - 71 cells added; sign-off hold at FF +3.3 to +11.5 ps; own check at FF:
       registers 14.1 ps, memory inputs 14.4 ps
   * - CR-4
     - window base word and phase by registered long division (RTL)
     - rtl check: 17,582 of 17,582 registers' next states proved, no compare
       point left to random cycles
   * - CR-5
     - unit-bench checks for the four survivors
     - sign-off still counts the top-level bench only: 27 of 30 caught with
       one proved equivalent, 19 of 20 in control
   * - CR-6
     - ``FIGURE sector_cycles`` is the sustained period
     - 31,600 (busy period 24,704, latency 26,032)
   * - CR-7
     - own clock check at FF as well as SS
     - all figures within bounds at both corners (table below)
   * - CR-8
     - documents brought to this run
     - none at sign-off

Two back-end changes came with the hand-off views: every input port gets its
buffer at the pin, the clock ports included, and the port buffers are kept
through the repairs (683aea8); and the east outputs are repaired to 20 ps above
their hold budget (c8dabf0), so that the hand-off constraints, which give output
budgets as numbers from the clock port, also hold. The buffers at the clock
ports add one stage to each tree: insertion at SS rose by 15 to 24 ps and the
det_clk and fab_clk means moved 12.9 ps apart.

Before and after
----------------

R05 figures are from the run record "R05 Whole sign-off with the unread inputs
unbuffered". Slacks are the sign-off slack
check's (ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (50eae40)
     - R07 (ac4de03)
   * - Setup WNS, func SS / TT / FF
     - +71.9 / +348.5 / +464.3
     - +80.7 / +358.0 / +461.1
   * - Hold WNS, func SS / TT / FF
     - +25.6 / +22.8 / +3.3
     - +19.1 / +22.5 / +11.5
   * - Setup WNS, shift SS / TT / FF
     - +6,537.7 / +6,671.3 / +6,743.0
     - +6,412.3 / +6,587.9 / +6,680.8
   * - Hold WNS, shift SS / TT / FF
     - +37.9 / +22.8 / +3.3
     - +39.3 / +26.1 / +11.5
   * - Hold margin at FF, registers / memory inputs (own check)
     - not measured
     - 14.1 / 14.4 (bounds 6 / 11)
   * - Hold and delay cells, share of cell area (own check)
     - 0.6%
     - 0.5% (730 cells, 55.6 of 11,794.3 um2)
   * - Insertion at SS, det / fab / adc / scan_clk
     - 284.8 / 277.7 / 284.5 / 329.7
     - 299.6 / 301.7 / 287.4 / 334.3
   * - Skew at SS, det / fab / adc / scan_clk
     - 18.2 / 13.5 / 4.2 / 34.2
     - 17.8 / 6.0 / 2.6 / 20.1
   * - det-fab gap of the means at SS
     - 2.0
     - 12.9
   * - Insertion at FF, det / fab / adc / scan_clk
     - not measured
     - 184.1 / 193.0 / 181.4 / 208.4
   * - Skew at FF, det / fab / adc / scan_clk
     - not measured
     - 12.7 / 5.1 / 2.6 / 24.2
   * - det-fab gap of the means at FF
     - not measured
     - 14.4
   * - Synthesized cells (sign-off size check)
     - 71,179
     - 71,440
   * - Standard cells placed, cell area (um2)
     - 11,802
     - 77,908 cells, 11,794
   * - Wire length (um)
     - 724,465
     - 706,744
   * - Power at TT, workload (mW)
     - 95.06
     - 94.98 (59.6 of it the memories' stated power)
   * - Static IR drop, VDD / VSS
     - 1.03% / 0.65%
     - 0.71% (4.96 mV) / 0.60% (4.20 mV)
   * - rtl check
     - 5 of 53,769 points on random cycles
     - full proof
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 (one proved equivalent) / 19 of 20
   * - Throughput figure
     - 26,032 (latency)
     - 31,600 (sustained period)

Stages of the flow
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - det_clk setup WNS (ps)
     - fab_clk (ps)
     - adc_clk (ps)
   * - detailed placement
     - +77.8
     - +427.2
     - +1070.6
   * - clock tree (529 hold cells)
     - +61.8
     - +336.8
     - +998.3
   * - global route (86 more hold cells, no overflow)
     - +60.9
     - +335.7
     - +1006.7
   * - detailed route, extracted
     - +73.6
     - +340.3
     - +1018.3
   * - hold repair on extracted routes (71 cells; FF hold 7.0 to 14.1 ps)
     - +73.6
     - +339.5
     - +1018.3

Sign-off excerpt
----------------

::

    PASS  rebuilt      13 of 13 items passed
    PASS  bench        18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 169 of the die's 841 windows; --seed draws others
            note: 73684 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  goals        1 of 2 items passed
            fail bench_sector_cycles: 31600 (at most 21000) [open: ...]
    figures: bench_latency_cycles=26032 bench_sector_cycles=31600 bench_busy_sector_cycles=24704
      synth_cells=71440 die_area_um2=82530 core_area_um2=81293 cell_area_um2=11794
      wire_length_um=7.0674e+05 power_mw=94.978 period_ns=1 setup_slack_ns=0.080743
      hold_slack_ns=0.011458 timed_endpoints=72344
    SIGNOFF OPEN itd (not signed off): 28 passed; open: goals; not applicable: frozen,
      antenna, levels, faults, record

Worst paths: setup at func SS in engine 1's window stream (descending to
word[11]); hold at func and shift FF from the sample buffer's macro_data[29]
register to memory u_group_a0 wd_in[29], +11.5 ps against the 11 ps memory
margin; hold at func SS from scan_in[4] to a metric store flop's scan input.

Views check excerpt::

    views: PASS abstract build/flow/views/itd.lef, 656 signal pins as placed, 26 supply straps on M7, 7 layers blocked
    views: PASS func constraints at ss, 1281 port checks, largest difference 0.04 ps within 5.0 ps
    views: PASS func model at ss, 1281 port checks, largest difference 0.69 ps within 5.0 ps
    views: PASS func model at tt, 1281 port checks, largest difference 0.51 ps within 5.0 ps
    views: PASS func model at ff, 1281 port checks, largest difference 0.34 ps within 5.0 ps
    views: FAIL shift model at ss, 1284 port checks, largest difference 6.66 ps against 5.0 ps, 0 checks in one view only
    views: PASS shift model at tt, 1284 port checks, largest difference 2.77 ps within 5.0 ps
    views: PASS shift model at ff, 1284 port checks, largest difference 1.92 ps within 5.0 ps
    views: 1 checks of the views failed

The six hand-off constraint files agree with the project's constraints within
0.05 ps on every port check.

The shift model's difference at SS lies in the model writer's timing of gate
inputs that switch together, on the path from cmd_data[31] into the command
parser's resync_toggle register, which it got wrong only while scan_en was held
high. After this run the shift models are written with scan_en free, and run
R08 brought all six models within 0.69 ps.

Failed or unchecked
-------------------

* The throughput goal: 31,600 against 21,000 cycles, pending.
* The shift timing model at SS gave cmd_data[31] 6.66 ps less input setup
  slack than the routed netlist, over the 5 ps tolerance (fixed for run R08).
* The DRC deck ran on 169 of the die's 841 windows.
* IR drop is static, with the supplies ideal at the 13 M7 pin shapes of each
  rail, and the memories' power is their stated figure.
* The memories have typical-only timing views, so every path through them is
  an estimate, and their hold time carries no derate of its own (the 11 ps
  margin stands in for one).
* Sign-off's mutant check runs the top-level bench only; the four survivors are
  caught by unit benches, which sign-off does not run.
* No bench run toggles scan_clk; shift is covered by the own scan shift
  simulation.
* fab_clk insertion at SS is 301.7 ps, inside the limit of 350 ps but 1.7 ps
  over the specification's target of 300 ps; scan_clk's 334.3 ps is the
  nearest of the four to the limit.
