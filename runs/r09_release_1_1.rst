R09 Release 1.1
===============

Run R09 is the release build of release 1.1: ``make signoff`` (with
``--record``) from a fresh clone of commit d268924, with build/ linked to an
empty folder. The RTL and the layout scripts are those of release 1.0 (run
R08). The testbench and its cases changed, so the bench, coverage, mutant,
gate-level simulation, power and goals checks judged anew.

Cause and fix
-------------

Release 1.0 took its throughput figure, ``FIGURE sector_cycles``, from the
workload run, which offers sectors back to back at line rate. A sector then
takes 9,216 x 2.2857 = 21,065 det_clk cycles to arrive, so the figure could
never go below 21,065, above the goal of 21,000. It could not tell a detector
that meets the requirement from one that does not.

Each part of the requirement now has its own figure. The new detector period
run offers ten sectors at one word per 1.1 det_clk cycles and takes
sector_cycles only over intervals in which the next sector was already whole
in its sample group, so each interval is the detector's own. The workload run
stays at line rate and prints dropped_sectors, the figure of the new goal
bench_dropped_sectors. reset_det measures the recovery after det reset with 39
probe words after det reset pulses of the shortest length allowed.
reset_overlap no longer assumes three engines, and strong_target became the
opening of config_midstream, so the bench keeps its twelve runs. The Tautog-ITD
detector specification, section Throughput figure, and the Tautog-ITD
verification plan, section Results, give the details.

make signoff
------------

The run took 35 minutes from the clone::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    OPEN  goals        1 of 3 items passed
            fail bench_sector_cycles: 24704 (at most 21000) [open: ...]
            fail bench_dropped_sectors: 1 (at most 0) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN itd (not signed off): 27 passed; open: goals; not applicable: lock,
      frozen, antenna, levels, faults, record
    own: 0 of 8 checks failed
    views: 0 checks of the views failed

R08 counted 28 passed with lock among them. In R09 the clone stood where no
locked limits lie beside it, so lock had nothing to compare (N/A).
``signoff run signoff/itd.toml --only lock`` in a checkout beside them passed
(2 of 2 items). Every other check of R08 passed again.

The final DEF is the same file as R08's, and every committed view equals the
one that the run rebuilt. The figures that do not come from the bench are
R08's: setup +80.7 ps at SS, hold +11.5 ps at FF, 71,440 synthesized cells,
11,794 um2 of cells on a die of 82,530 um2, IR drop 0.71% on VDD and 0.60% on
VSS. The own checks gave R08's figures.

Figures that the bench feeds
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - bench_sector_cycles (goal at most 21,000)
     - 31,600, period at line rate
     - 24,704, detector period run
   * - bench_dropped_sectors (goal 0)
     - not measured
     - 1 of 4
   * - bench_line_rate_sector_cycles
     - (was bench_sector_cycles)
     - 31,600
   * - bench_busy_sector_cycles
     - 24,704
     - no longer printed; sector_cycles measures it
   * - bench_latency_cycles
     - 26,032
     - 26,032
   * - bench_det_recovery_word_ps
     - not measured (30,500 derived)
     - 16,892
   * - bench_det_recovery_command_ps
     - not measured
     - 5,700
   * - Power at TT, workload run
     - 94.98 mW
     - 94.98 mW
   * - Gate-level simulation
     - 24 of 24
     - 24 of 24
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Mutants, over all and in control
     - 27 of 30 (one equivalent), 19 of 20
     - 27 of 30 (one equivalent), 19 of 20; survivors 19, 21, 26, 95

The workload run is unchanged but for the figures it prints, so its activity,
and with it the power figure, is R08's.

Other engine counts
-------------------

All twelve runs were run by ``tests/run_bench.sh -n 4`` and ``-n 5``, on trial
copies of the top, and pass. The Tautog-ITD verification plan, section Results,
gives the figures. In short:

.. list-table::
   :header-rows: 1

   * - Engines
     - sector_cycles
     - dropped_sectors
     - Runs passed
   * - 3 (R09)
     - 24,704
     - 1
     - 12 of 12
   * - 4 (trial)
     - 18,608
     - 0
     - 12 of 12
   * - 5 (trial)
     - 15,207
     - 0
     - 12 of 12

Five engines do not outrun the word rate of the detector period run: at 1.1
det_clk cycles per word a sector fills in 10,138 cycles, and six intervals
counted. Before the bench change reset_overlap failed at five engines, for a
cause in the bench (the Tautog-ITD verification plan, section Results).

Four engines were also synthesized with the flow's settings, ``make synth
NUM_ENGINES=4`` in a trial clone with a build folder of its own, and no
layout. The standard-cell area is summed from the kit's LEF over the
synthesized netlist, as the own utilization check sums it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3 engines (R09)
     - 4 engines (trial)
   * - Synthesized cells, memories included
     - 71,450
     - 91,132
   * - Standard cells and their area
     - 71,440, 9,828.4 um2
     - 91,122, 12,458.7 um2
   * - Registers
     - 17,581
     - 22,222
   * - Core at 53% starting utilization, near-square
     - 285.12 x 285.12 um (frozen outline)
     - 293.76 x 293.76 um, 1,088 rows of 5,440 sites, 53.0%
   * - Die, with the 1.08 um margin
     - 287.28 x 287.28 um, 82,530 um2
     - 295.92 x 295.92 um, 87,569 um2
   * - Synthesis estimate of det_clk
     - met with 33 ps to spare
     - missed by 111 ps, from intake_window into split_phase in an engine's
       window split

The four-engine die is 6.1% above the limit of 82,530 um2 that the frozen
outline sets, so a four-engine speed grade needs a new outline. Synthesis also
estimates that the engines' window split misses det_clk by 111 ps at four
engines. Nothing in the flow or the limits changed for this trial.

Failed or unchecked
-------------------

* The two throughput goals stay open at three engines and are listed in
  signoff/pending. At one sample per engine per cycle three engines need at
  least 2 x 36,864 / 3 = 24,576 cycles per sector, above both 21,000 and the
  21,065 cycles in which a sector arrives at line rate.
* The runs at four and five engines ran in Verilator only, with no gate-level
  simulation, coverage or mutants, and the four-engine synthesis had no layout.
* The recovery after det reset was measured with plain synchronizers and with
  det_clk and fab_clk always 0.3 ns after the release; the 30.5 ns worst case
  is derived.
* A sector counts as whole 20 ns after its last word is sampled, a fixed
  allowance and not the buffer write itself; the least lead of a counted
  sector was 7,686 cycles at three engines.
* The weaknesses of the run record "R07 Clean closure run", section Failed or
  unchecked, stand, but the shift model's difference, which R08 closed, and the
  recovery after det reset, now measured.
