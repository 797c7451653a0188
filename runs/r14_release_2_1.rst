R14 Release 2.1
===============

Run R14 is the release build of release 2.1: ``make signoff`` (with
``--record``) from a fresh clone of commit 1b85e18, with build/ linked to an
empty folder. It took 79.5 minutes from the clone. make rebuilt release 2.0
from the frozen sources (synthesis to fill, GDS, picture and views) and signed
it off as itd. It then copied and patched the sources, synthesized the patched
RTL, ran the ECO's stages on release 2.0's final database, built the ECO's GDS,
views and picture, signed the ECO off as itd_eco, and ran the own checks and
the views check on the ECO's layout. The first try of this run, from commit
fd431f6, stopped when the disk filled during release 2.0's sign-off (a timing
session of TT could not write its report); space was freed and the run was
made again from 1b85e18, whose build is the same.

Release 2.0's final DEF is byte for byte that of runs R10 and R11, and the
ECO's final DEF is byte for byte that of run R13, so every figure below equals
R13's.

make signoff
------------

::

    SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS itd_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
    own: 0 of 8 checks failed
    views: 0 checks of the views failed
    make: 0 of the ECO's own checks and views check failed

lock has nothing to compare in a clone. record wrote 19 figures of each
configuration to runs/signoff.csv, which is committed from this run (the rows
of itd did not change). itd has 27 checks passed where R11 had 28, because its
[[rebuilt]] entries moved to itd_eco.

The goals of itd_eco::

    bench_sector_cycles    18608 (at most 21000)
    bench_dropped_sectors  0 (at most 0)
    die_area_um2           87569 (at most 87569)
    cells_added            94 (at most 122)
    cells_removed          57 (at most 57)
    cells_moved            0 (at most 0)
    nets_rerouted          242 (at most 294)

The command port runs of the extra bench passed in the bench, coverage and
mutant checks. command_window's log gives the measured window::

    configuration window: 18 cases, new configuration with the command up to 2.207 ns after the first word, old from 2.423 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (release 2.0)
     - R14 (release 2.1)
   * - Setup slack, func, SS / TT / FF
     - +55.8 / +324.1 / +410.3 ps
     - +55.8 / +324.1 / +410.3 ps
   * - Hold slack, func, SS / TT / FF
     - +20.8 / +21.3 / +10.6 ps
     - +20.2 / +21.7 / +11.4 ps
   * - Hold slack, shift, SS / TT / FF
     - +41.4 / +24.6 / +10.6 ps
     - +41.4 / +24.6 / +11.4 ps
   * - Worst memory input hold at FF, sign-off
     - 10.6 ps
     - 11.4 ps
   * - Own hold at FF, registers / memory inputs
     - 14.2 / 11.8 ps
     - 14.2 / 12.5 ps
   * - Own clock check: fab_clk insertion SS / FF, det-fab gap SS / FF
     - 293.0 / 183.6 ps, 0.0 / 6.4 ps
     - 295.0 / 184.9 ps, 0.5 / 6.6 ps
   * - Clock slew, sign-off
     - not recorded
     - 33.9 ps
   * - Views check
     - 2 of 13 failed (5.70 ps)
     - 0 of 13 failed (0.88 ps)
   * - Equivalence, rtl check
     - 22,223 registers
     - 22,248 register next states, 308 outputs, 744 memory inputs, against
       the patched RTL
   * - Synthesized cells, registers
     - 92,072, 22,222
     - 91,984 (sign-off's count), 22,247
   * - Routed cell area, hold and delay cells
     - 15,137 um2, 0.54%
     - 15,146 um2, 0.54% (1,087 cells)
   * - Mutants
     - 27 of 30, 19 of 20
     - 28 of 30 (27 by the locked runs alone), 19 of 20; survivors 26, 29
       and 96
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Power at TT, IR drop VDD / VSS
     - 107.55 mW, 1.09% / 0.95%
     - 107.59 mW, 1.09% / 0.95%

Survivors 26, 29 and 96 are caught by the unit benches, as in release 2.0.
Survivor 20 of release 2.0 is caught by the command port runs.

Continuous integration
----------------------

.ci/run passed on a clean clone of 1b85e18 with an empty HOME in 22 min 32 s,
while the first part of R14 ran on the same machine. Of that, the ECO's part
(ci-eco) took about 9 minutes: the function checks of itd_eco (mutants 408 s),
the patched command_parser and output_stage unit benches and the parser's
mutants (39 caught, 0 survived, 5 argued equivalent of 44, both naive port
registers failing).

DRC draws and release bars
--------------------------

The DRC deck reads 180 of the die's 900 windows in a draw. On the build of
R14, ``signoff run signoff/itd_eco.toml --only drc --seed 11`` and ``--seed
12`` drew two more sets:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged violations
     - Markers in rules that stock blocks break too
   * - default (whole run)
     - 180
     - 0
     - 85,007
   * - seed 11
     - 180
     - 0
     - 85,107
   * - seed 12
     - 180
     - 0
     - 86,411

How many of the 540 windows are distinct was not counted for this run. The
windows that no draw read were not checked by the deck.

``signoff run signoff/itd_eco.toml --release --out build/signoff/release_eco``
ran every check again on the same build with the release bars, in 67.7
minutes, beside the draws::

    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS itd_eco: 30 passed; not applicable: lock, antenna, levels, faults

The clean-clone CI run of e2635a9 (empty HOME) passed, in 46 min 35 s, while
the release bars and both DRC draws ran beside it on the same 15 cores. The
20-minute aim was not shown to hold: the only CI runs of this release ran
beside other runs.
