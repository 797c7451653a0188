R28 Three-engine grade of release 3.2
=====================================

Run R28 is ``make signoff NUM_ENGINES=3`` from a clean clone of commit
b3c7123, with build linked to an empty folder, beside run R27. Its first
sign-off was killed by the kernel for lack of memory after 14 minutes, when two
DRC draws ran beside both sign-offs:

.. code-block:: text

   Out of memory: Killed process 1295 (python3) total-vm:15136264kB, anon-rss:10437432kB

The draws were stopped and the same make call was started again on the built
layout, 80 min 14 s. Only the second sign-off is used.

.. code-block:: text

   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OWN clock_depth_gated_SS 7 6 FAIL
   OWN clock_depth_gated_FF 7 6 FAIL
   own: 1 of 9 checks failed
   views: 0 checks of the views failed

The sign-off is open only on the grade's two throughput goals. Setup at SS
+55.5 ps, hold at FF +13.7 ps, 84.20 mW at TT, 63,927 cells from synthesis.

The spare check passes every item, the two misses of run R24 included:

.. code-block:: text

   spares: 77 groups (56 lattice, 13 reach, 8 engine), 1309 cells with 308 ties, 177.4 um2
   spare_check: farthest cell u_sample_buffer._06816_ at (202.91, 265.81), 20.41 um from FIRM_g71 at (193.70, 254.61)
   OWN spare_reach_um 20.41 <=21 PASS
   spare_check: 1001 usable spares, ties apart, against 63927 cells from synthesis
   OWN spare_share_pct 1.57 1.3-1.6 PASS

Both rows of the spare misses left signoff/pending.

The own clock check fails one item. A gated register of engine 0 hangs 7
clock cells below the root mux, the ungated one 6:

.. code-block:: text

   \g_engine[0].u_trellis_engine.backward_command[10]$_DFFE_PP_  SDFHx1_ASAP7_75t_R
     1 ICGx5_ASAP7_75t_L   \g_engine[0].u_trellis_engine.clockgate$_13
     2 BUFx4_ASAP7_75t_L   clkbuf_leaf_61__0791_
     3 BUFx12f_ASAP7_75t_L clkbuf_5_0__f__0791_
     4 BUFx6f_ASAP7_75t_L  clkbuf_4_0_0__0791_
     5 BUFx16f_ASAP7_75t_L clkbuf_3_0_0__0791_
     6 BUFx24_ASAP7_75t_L  clkbuf_2_0__f__0791_
     7 BUFx24_ASAP7_75t_L  clkbuf_0__0791_
       OA222x2_ASAP7_75t_L \u_det_clock_mux._03_

In run R24 the same gate sat below a leaf buffer of level 3, 5 cells from the
mux. With the spare groups moved, the tree builder gave that branch two more
levels. The gated registers' insertion (305.4 ps at SS against 350 ps) and the
det_clk skew (46.6 ps against 80 ps) pass. The item stands in signoff/pending
as itd_e3_clock_depth_gated. It was found in this release's last three-engine
run and is not fixed here. The four-engine grade reads 6 against 6 (run R27).

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (release 3.1)
     - R28 (release 3.2)
   * - Setup at SS, hold at FF
     - +44.9 ps, +12.9 ps
     - +55.5 ps, +13.7 ps
   * - Power at TT
     - 84.17 mW
     - 84.20 mW
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.1, 67.3, 18.2 ps
     - 14.2, 71.1, 18.1 ps
   * - Spare groups, usable cells a group, share, reach
     - 83, 15, 1.95%, 23.52 um
     - 77, 13, 1.57%, 20.41 um
   * - Starting utilization, spares counted
     - 52.6%
     - 52.5%
   * - Own checks failed
     - 1 of 9 (spares)
     - 1 of 9 (clock depth)
