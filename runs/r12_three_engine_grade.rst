R12 Three-engine grade
======================

Run R12 is the recorded run of the three-engine grade at release 2.0, from a
fresh clone of commit 5f44c31 with build/ linked to an empty folder. It was
made with two commands in that clone: ``make gds picture views NUM_ENGINES=3``
(synthesis to views, 4.5 minutes, while run R11 built the four-engine grade
beside it), and then ``make signoff NUM_ENGINES=3``, which found every stage
up to date and ran the whole sign-off of the variant itd-e3 with ``--record``,
the own checks and the views check (44 minutes). The sign-off waited for R11's
to end, because two at once do not fit in the machine's memory.

The grade is built through the define ITD_ENGINES=3 (design_e3.json) on the
outline of release 1.x, core 285.12 um square and die 287.28 um square. Its
RTL, floorplan script and clock roots are those of release 2.0, so its layout
is new: the engine slices are sized on their area after scan (41.6, 41.2 and
41.2 um from 9.1 um, ending at 133.1 um) in place of the 49 um that the old
script stretched them to, and scan_clk and the adc_clk mux start at the middle
of the south edge.

Verdict
-------

The expected verdict was ``SIGNOFF OPEN`` on the two throughput goals alone,
and that is what it gave::

    OPEN  goals        1 of 3 items passed
            fail bench_sector_cycles: 24704 (at most 21000) [open: three-engine grade: ...]
            fail bench_dropped_sectors: 1 (at most 0) [open: three-engine grade: ...]
    SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults, record
    own: 0 of 8 checks failed
    views: 0 checks of the views failed

Rebuilt is not applicable because the grade's views are built in build/flow_e3
and not committed. Lock had nothing to compare in the clone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, release 1.1
     - R12, three-engine grade of 2.0
   * - Synthesized standard cells
     - 71,440
     - 71,766
   * - Setup slack, func, SS
     - +80.7 ps
     - +49.1 ps (engine 1, backward branch metrics)
   * - Hold slack, FF
     - +11.5 ps
     - +10.8 ps (LLR bank 2 address)
   * - Own hold margin at FF, registers / memory inputs
     - 14.1 / 14.4 ps
     - 14.2 / 13.9 ps
   * - Insertion at SS: det, fab, adc, scan_clk
     - 299.6, 301.7, 287.4, 334.3 ps
     - 284.8, 286.3, 294.9, 292.2 ps
   * - Skew at SS: det, fab, adc, scan_clk
     - 17.8, 6.0, 2.6, 20.1 ps
     - 21.7, 7.6, 3.4, 23.4 ps
   * - det-fab mean gap, SS / FF
     - 12.9 / 14.4 ps
     - 14.2 / 13.2 ps
   * - Routed cell area, hold and delay cells
     - 11,794 um2, 730 cells
     - 11,805 um2, 1,017 cells (0.7%)
   * - Power at TT, IR drop VDD / VSS
     - 94.98 mW, 0.71 / 0.60%
     - 94.90 mW, 0.89 / 0.61%
   * - Equivalence, rtl check
     - 17,582 registers proved
     - 17,582 of 17,582 registers, 308 outputs, 744 memory inputs
   * - Mutants
     - 27 of 30, 19 of 20
     - 27 of 30 (one proved equivalent), 19 of 20
   * - bench_sector_cycles, bench_dropped_sectors
     - 24,704, 1
     - 24,704, 1

The scan_clk insertion fell from 334.3 to 292.2 ps with the clock roots of
release 2.0. The grade's figures are in runs/signoff.csv under itd-e3.
