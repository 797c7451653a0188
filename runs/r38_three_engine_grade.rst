R38 Three-engine grade of release 3.5
=====================================

Run R38 is ``make signoff NUM_ENGINES=3`` from a clean clone of commit
d2373fc, with build linked to an empty folder. Its flow ran first (``make
NUM_ENGINES=3 gds views``, 5 min 15 s) beside run R37, and the make call that
followed took 30 min 20 s, after R37 had ended.

.. code-block:: text

   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

The goals that stay open are the grade's two throughput goals, as in every
release since 2.0 (signoff/pending): 24,704 cycles per sector against 21,000,
and 1 of 4 sectors dropped at line rate. Every other check passed. The extra
runs at three engines passed 6 of 6:

.. code-block:: text

   resyncs_in_detection pass     0.6 s
   sectors_after_full_queue pass     1.5 s
   resync_pairs_in_detection pass     0.7 s
   command_det_reset    pass     0.1 s
   command_reset_edges_e3 pass     3.6 s
   command_window       pass     6.1 s

Layout and own checks
---------------------

.. code-block:: text

   spares: 77 groups (60 lattice, 12 reach, 5 engine), 1309 cells with 308 ties, 177.4 um2
   spares: region engine0 holds 8 groups for 15731 cells
   OWN spare_reach_um 20.44 <=21 PASS
   OWN spare_share_pct 1.52 1.3-1.6 PASS
   OWN clock_depth_gated_SS 5 5 PASS
   OWN start_utilization 52.8 <=53.5 PASS

Synthesis gave 66,011 cells (the sign-off counts 66,001). The own checks give
14.0 ps of hold at registers and 17.8 ps at memory inputs at FF, and det_clk's
skew at SS is 44.5 ps (R34's record gives neither). The flow's det_clk
slack was +23.5 ps after routing and the hold repair left 14.0 ps at the fast
corner, after three rounds of memory-input padding (56, 11 and 1 inputs).

.. list-table::
   :header-rows: 1

   * - Figure
     - R34 (release 3.4)
     - R38 (release 3.5)
   * - Setup at SS, func
     - +39.1 ps
     - +34.6 ps
   * - Hold at FF, func
     - +13.3 ps
     - +11.3 ps
   * - Power at TT
     - 84.71 mW
     - 84.69 mW
   * - Cells from synthesis (sign-off's count)
     - 64,877
     - 66,001
   * - Spare reach, share
     - 20.55 um
     - 20.44 um, 1.52%

Mutants
-------

The grade's draw caught 27 of 30 (one more proved equivalent) and 19 of 20 in
control logic. The survivors 19, 21, 26 and 96 are the changes that the
Tautog-ITD verification plan, section Mutants and coverage, lists under the
numbers 18 (19), 20 (21), 26 and 95 (96 at four engines in release 3.4, 97 in
R37). A scratch clone of d2373fc with window_turn never loaded (mutant 21)
failed the trellis_engine unit bench (the window stream passed over at two port
loads in a row); the other three are the changes that failed their unit benches
in R37's scratch clones.

Not run
-------

The grade's release bars and seeded DRC draws were not run.
