R42 Three-engine grade of release 3.6
=====================================

Run R42 is ``make signoff NUM_ENGINES=3`` from a clean clone of commit
0041e96, with build linked to an empty folder. Its flow ran first (``make
NUM_ENGINES=3 gds views``, 7 min 30 s) beside run R41, and the make call that
followed took 26 min 28 s, after R41 had ended.

.. code-block:: text

   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

The goals that stay open are the grade's two throughput goals, as in every
release since 2.0 (signoff/pending): 24,704 cycles per sector against 21,000,
and 1 of 4 sectors dropped at line rate. Every other check passed. The extra
runs at three engines passed 7 of 7:

.. code-block:: text

   resyncs_in_detection pass     0.6 s
   sectors_after_full_queue pass     1.6 s
   resync_pairs_in_detection pass     0.9 s
   sector_after_full_token_memory pass     3.1 s
   command_det_reset    pass     0.1 s
   command_reset_edges_e3 pass     3.0 s
   command_window       pass     6.9 s

Layout and own checks
---------------------

.. code-block:: text

   spares: 77 groups (60 lattice, 12 reach, 5 engine), 1309 cells with 308 ties, 177.4 um2
   spare_check: farthest cell rebuffer3345 at (59.64, 118.12), 20.84 um from FIRM_g47 at (58.10, 98.82)
   OWN spare_reach_um 20.84 <=21 PASS
   OWN spare_share_pct 1.52 1.3-1.6 PASS
   OWN clock_depth_gated_SS 6 7 PASS
   OWN start_utilization 52.8 <=53.5 PASS

Synthesis gave 66,049 cells (the sign-off counts 66,039). The farthest cell
from a spare group is a setup-repair buffer, 0.16 um inside the limit of
21 um. The own checks give 14.2 ps of hold at registers and 18.1 ps at memory
inputs at FF, and det_clk's skew at SS is 50.0 ps. The flow's det_clk slack was
+44.3 ps after the hold repair, which padded memory inputs in four rounds (47,
8, 1 and 1 inputs) and left 14.2 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (release 3.5)
     - R42 (release 3.6)
   * - Setup at SS / TT / FF, func
     - +34.6 ps at SS
     - +54.9 / +337.8 / +439.5 ps
   * - Hold at SS / TT / FF, func
     - +11.3 ps at FF
     - +16.8 / +20.6 / +10.4 ps
   * - Power at TT
     - 84.69 mW
     - 85.62 mW
   * - Standard-cell area
     - 11,634 um2
     - 11,663 um2
   * - Cells from synthesis (sign-off's count)
     - 66,001
     - 66,039
   * - Spare reach, share
     - 20.44 um, 1.52%
     - 20.84 um, 1.52%
   * - det_clk skew at SS
     - 44.5 ps
     - 50.0 ps

The worst hold at FF (+10.4 ps) is at the scan input of a smoother register,
from the sample buffer's write_macro[2]. The static IR drop is 7.51 mV on VDD
and 4.19 mV on VSS.

Mutants
-------

The grade's draw caught 27 of 30 (one more proved equivalent) and 19 of 20 in
control logic, with survivors 19, 21, 26 and 96, the changes of release 3.5's
three-engine draw. A scratch copy of 96afabe with window_turn never loaded on a
port load (mutant 21) failed the trellis_engine unit bench (5 of 5 cases, 410
port turn errors). Mutants 19, 26 and 96 are the changes 26, 29 and 97 of run
R41's four-engine draw, which failed their unit benches there.

Release bars
------------

On R42's build, after R41's base bars had ended, ``signoff run signoff/itd.toml
-D grade=e3 -D tag=-e3 --release --out build/signoff/release_e3`` took
22 min 4 s:

.. code-block:: text

   FAIL  goals        1 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL itd-e3 (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The goals that fail are the two throughput goals that the plain sign-off
leaves open as pending (24,704 cycles per sector and 1 of 4 sectors dropped);
a release bar does not take pending items. Every other check passed. This is
the first run of the grade's release bars.
