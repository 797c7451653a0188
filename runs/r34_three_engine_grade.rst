R34 Three-engine grade of release 3.4
=====================================

Run R34 is ``make signoff NUM_ENGINES=3`` from a clean clone of commit
7a31919, with build linked to an empty folder. Its flow ran first
(``make NUM_ENGINES=3 gds views``, 7 min 30 s) while run R33's base was signed
off, and the make call that followed took 30 min 18 s, after R33's sign-offs
had ended.

.. code-block:: text

   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed
   make: extra runs at e3: resyncs_in_detection sectors_after_full_queue command_det_reset command_reset_edges_e3 command_window
   5 passed, 0 failed

The sign-off is open only on the grade's two throughput goals, which stand in
signoff/pending: 24,704 det_clk cycles per sector against 21,000, and 1 of the
4 sectors offered at line rate dropped against 0. The extra bench runs the
command port runs with command_reset_edges_e3 and the two token queue runs,
and all five pass in ``make extra-runs`` and in the mutant check's run without
a mutant.

The own clock check now passes the depth of the gated registers (6 clock cells
from the root mux, as for the ungated ones), which run R28 had failed at 7
against 6, so that pending item is removed. The spare check passes with 76
groups and a reach of 20.55 um (rebuffer12032 to FIRM_g48).

.. list-table::
   :header-rows: 1

   * - Figure
     - R28 (release 3.2's function)
     - R34
   * - Setup at SS, func
     - +55.5 ps
     - +39.1 ps
   * - Hold at FF
     - +13.7 ps
     - +13.3 ps
   * - Power at TT
     - 84.20 mW
     - 84.71 mW
   * - Cells from synthesis (sign-off's count)
     - 63,927
     - 64,877
   * - Standard-cell area
     - 11,368 um2
     - 11,484 um2
   * - Mutants, over all and control
     - (not recorded here)
     - 90.0 / 95.0%
   * - Gated register depth, own clock check
     - 7 against 6, failed
     - 6 against 6

Not run: the release bars and the seeded DRC draws.
