R11 Release 2.0
===============

Run R11 is the release build of release 2.0: ``make signoff`` (with
``--record``) from a fresh clone of commit 5f44c31, with build/ linked to an
empty folder. It took 42 minutes from the clone: synthesis, floorplan, scan,
grid, placement, clock trees, routing, the hold repair on extracted routes,
fill, GDS, picture and views, then the whole sign-off, the own checks and the
views check. The RTL is that of f6198cf, four engines.

Its final DEF is the same file as that of run R10, and every item of its
sign-off report equals R10's but lock, which had nothing to compare in the
clone (``signoff run signoff/itd.toml --only lock`` in the main checkout: 3 of
3 items passed). Run R10's record has the trials behind this layout and the
comparison with release 1.1.

make signoff
------------

::

    PASS  rebuilt      13 of 13 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    own: 0 of 8 checks failed
    views: FAIL func model at ss, 1281 port checks, largest difference 5.70 ps against 5.0 ps
    views: FAIL shift model at ss, 1284 port checks, largest difference 5.68 ps against 5.0 ps
    views: 2 checks of the views failed

``make signoff`` therefore ended with an error, after all its steps had run.
The two views failures stand in signoff/pending (views_func_model_ss and
views_shift_model_ss) with their cause, the model writer's timing of joint
gate inputs on cmd_data[30]'s hold arc.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
   * - bench_sector_cycles (goal at most 21,000)
     - 18,608
   * - bench_dropped_sectors (goal 0)
     - 0
   * - die_area_um2 (goal at most 87,569)
     - 87,569
   * - Setup slack, func, SS / TT / FF
     - +55.8 / +324.1 / +410.3 ps
   * - Hold slack, func, SS / TT / FF
     - +20.8 / +21.3 / +10.6 ps
   * - Setup and hold slack, shift, SS / TT / FF
     - +6.43 / +6.60 / +6.69 ns; +41.4 / +24.6 / +10.6 ps
   * - Equivalence, rtl check
     - 22,223 of 22,223 registers, 308 of 308 outputs, 744 of 744 memory
       inputs
   * - Gate-level simulation
     - 24 of 24
   * - Coverage, lines and branches
     - 99.6% (1,640 of 1,647), 99.3% (752 of 757)
   * - Mutants
     - 27 of 30 (mutant 17 proved equivalent), 19 of 20 (mutant 95 proved
       equivalent); survivors 20, 26, 29, 96
   * - Power at TT, workload run
     - 107.55 mW
   * - IR drop, VDD / VSS
     - 1.09% (7.61 mV), 0.95% (6.63 mV)
   * - DRC
     - 0 judged violations, deck on 180 of 900 windows
   * - Synthesized standard cells, routed cell area
     - 92,072, 15,137 um2
   * - Own clock check, SS: insertion det, fab, adc, scan_clk
     - 319.2, 293.0, 276.9, 324.4 ps; det-fab gap 0.0 ps
   * - Own hold check at FF, registers / memory inputs
     - 14.2 / 11.8 ps
   * - Hold and delay cells
     - 1,084 cells, 82.0 um2, 0.54%

The four mutant survivors are caught by unit benches (verification plan,
section Mutants and coverage). The output-stage unit bench gained a test for
mutant 29 after this run, in 58c2a18, which does not change the build.

Release bars and DRC draws
--------------------------

On the build of R11, ``signoff run signoff/itd.toml --release --out
build/signoff/release`` ran every check again with the release bars::

    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS itd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The DRC deck reads 180 of the die's 900 windows in a draw. ``signoff run
signoff/itd.toml --only drc --seed 11`` and ``--seed 12`` drew two more sets:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged violations
     - Markers in rules that stock blocks break too
   * - default (whole run)
     - 180
     - 0
     - 84,992
   * - seed 11
     - 180
     - 0
     - 85,086
   * - seed 12
     - 180
     - 0
     - 86,375

The three draws checked 540 windows, of which 292 are distinct, 32.4% of the
die. The distinct windows were counted by comparing the window layouts that
the deck read, with their date stamps left out. The other 608 windows were not
checked by the deck.
