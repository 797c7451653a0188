R08 Release 1.0
===============

Run R08 is the release build: ``make signoff`` from a fresh clone of commit
1ca3b59 with build/ linked to an empty folder, then the release bars,
``signoff run signoff/itd.toml --release`` with an output folder of its own, on
that layout, and two more draws of the sign-off's DRC windows.

Commit 1ca3b59 differs from R07's ac4de03 in the documents, the run records and
one view script: the shift timing models are written with scan_en left free
(see the run record "R07 Clean closure run"). The layout is R07's: the final
DEF of the two runs is the same file, and their GDS files hold the same records
but for the date stamps of the library and its cells (compared record by record
after the run).

make signoff
------------

The whole run took 31 minutes from the clone. It ended as follows, and left
runs/signoff.csv and doc/layout.png unchanged, because every figure equals
R07's::

    SIGNOFF OPEN itd (not signed off): 28 passed; open: goals; not applicable: frozen,
      antenna, levels, faults, record
    own: 0 of 8 checks failed
    views: PASS abstract build/flow/views/itd.lef, 656 signal pins as placed, 26 supply straps on M7, 7 layers blocked
    views: PASS func constraints at ss, 1281 port checks, largest difference 0.04 ps within 5.0 ps
    views: PASS shift constraints at ss, 1284 port checks, largest difference 0.04 ps within 5.0 ps
    views: PASS func model at ss, 1281 port checks, largest difference 0.69 ps within 5.0 ps
    views: PASS func model at tt, 1281 port checks, largest difference 0.51 ps within 5.0 ps
    views: PASS func model at ff, 1281 port checks, largest difference 0.34 ps within 5.0 ps
    views: PASS shift model at ss, 1284 port checks, largest difference 0.67 ps within 5.0 ps
    views: PASS shift model at tt, 1284 port checks, largest difference 0.46 ps within 5.0 ps
    views: PASS shift model at ff, 1284 port checks, largest difference 0.42 ps within 5.0 ps
    views: 0 checks of the views failed

The figures of the sign-off are those of R07: setup +80.7 ps at SS, hold
+11.5 ps at FF, 71,440 synthesized cells, 11,794 um2 of cells on a die of
82,530 um2, 94.98 mW, IR drop 0.71% on VDD and 0.60% on VSS, 31,600 cycles per
detected sector. The own checks gave the same figures as in R07 to the tenth of
a picosecond.

Release bars
------------

``signoff run signoff/itd.toml --release -j 10 --out build/signoff/release`` on
R08's build took 28 minutes::

    PASS  rebuilt      13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        1 of 2 items passed
            fail bench_sector_cycles: 31600 (at most 21000) [open: 31,600 det_clk cycles ...]
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL itd (not signed off): 29 passed; failed: goals; not applicable: frozen,
      antenna, levels, faults

The one release bar that fails is goals, and it fails only because the
throughput goal, listed in signoff/pending, is open: under the release bars an
open item fails. Every other check passed, the record check among them, which
found the 18 recorded figures equal to runs/signoff.csv.

DRC windows
-----------

The sign-off's DRC deck runs on a sample of 169 of the die's 841 windows. Two
more draws ran on the same layout (R07's build, whose layout R08 repeats), each
with ``signoff run signoff/itd.toml --only drc --seed N -j 4`` and an output
folder of its own:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged violations
     - Markers in the 14 rules that stock blocks break too
   * - default (the whole sign-off of R07)
     - 169
     - 0
     - 73,684
   * - seed 11
     - 169
     - 0
     - 73,428
   * - seed 12
     - 169
     - 0
     - 74,545

The three draws checked 507 windows, of which 265 are distinct, 31.5% of the
die; the count of distinct windows comes from comparing the window layouts that
the deck read, and the default draw of R08 was the same as R07's. No window
showed a judged violation. The other 576 windows were not checked by the deck.

Open after the release
----------------------

* The throughput goal: 31,600 det_clk cycles per detected sector against
  21,000, because three engines detect a buffered sector in 24,704 cycles,
  above the 21,065 cycles of a sector at line rate. Three engines are built
  because they came nearest the planned instance count (run R01), and the
  requirements accept three at a lower sample rate.
* The weaknesses listed in the run record "R07 Clean closure run", section
  Failed or unchecked, but the shift model's difference, which R08 closed.
