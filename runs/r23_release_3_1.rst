R23 Release 3.1
===============

Run R23 is the release build of 3.1: ``make signoff`` from a clean clone of
commit f4dc462, with build linked to an empty folder, 112 min 34 s (the
three-engine sign-off of run R24 ran beside it from its eighth minute). It
rebuilds the block from synthesis to GDS, views and picture, signs it off with
``--record``, and runs the project's own checks, the spare check among them,
and the views check. Its final DEF is byte for byte that of run R22, and the
views it built equal the committed ones.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  rtl          6 of 6 items passed, 804 s
   PASS  slack        36 of 36 items passed, 3117 s
   PASS  power        5 of 5 items passed, 3125 s
   PASS  clocks       16 of 16 items passed, 5226 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

The lock item is N/A in a clone, because no locked limits lie beside it;
``signoff lock`` in the main checkout gives its verdict. The synthesized
netlist has release 3.0's 81,608 cells, and the LEF of make views is byte for
byte release 3.0's views/itd.lef.

Release bars
------------

``signoff run signoff/itd.toml --release --out build/signoff/release`` ran on
R23's build after R23's own checks, with only the DRC draws below beside it,
84 min 49 s:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures equal R23's (setup +39.0 ps, hold +12.4 ps, 93.016 mW).

DRC draws
---------

Besides the default draw of the sign-off, ``signoff run signoff/itd.toml
--only drc --seed 11`` and ``--seed 12`` ran on R23's build (40 and 23 min,
beside the release bars). Each read 180 of the die's 900 windows and found 0
judged violations. Of the 540 windows, 292 are distinct, counted by comparing
the window layouts that the deck read with the date records of each GDS left
out; the other 608 windows were not read.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ab564af with an empty HOME, with no other
run on the machine, passed (exit 0) in 30 min 37 s, against the 20-minute aim
and release 3.0's 11 min 36 s on the same kind of machine (commit 79541cf).
Its steps were not timed one by one, so where the extra time went was not
found. The early sign-off of the spare stage's DEF took about six minutes in
the main checkout beside other work.

Spares
------

.. code-block:: text

   spares: 85 groups (69 lattice, 4 reach, 12 engine), 1700 cells with 425 ties, 237.9 um2, every logic cell within 19.96 um
   OWN spare_cells_by_type 0 0 PASS
   OWN spare_groups 0 0 PASS
   OWN spare_reach_um 20.71 <=21 PASS
   OWN spare_ties 0 0 PASS
   OWN spare_outputs_unloaded 0 0 PASS
   OWN spare_nets_isolated 0 0 PASS
   OWN spare_places 0 0 PASS
   OWN spare_netlist 0 0 PASS
   OWN spare_share_pct 1.56 1.3-1.6 PASS
   OWN spare_used 0 0 PASS
   OWN start_utilization 52.4 <=53.5 PASS

Each engine slice holds 9 groups, wb_stage1 9 and wb_stage2 1. The farthest
logic cell from a group on the final layout is u_sample_buffer._05972_ at
(160.65, 126.76) um, 20.71 um from FIRM_g72. The equivalence, RTL, structure,
crossings and gate-level checks of the sign-off passed with the spares in the
final netlist, and the scan shift simulation flushed every chain with the
spare flops left off them.

Worst paths
-----------

The worst setup path at SS (func) runs inside engine 3, from its step counter
to a warm-branch metric:

.. code-block:: text

   Startpoint: g_engine[3].u_trellis_engine.step[4]$_SDFFE_PP0P_
   Endpoint: g_engine[3].u_trellis_engine.u_warm_branch.metrics[70]$_DFFE_PP_
                                           1.1709   data arrival time
                                -0.0361    1.2100   library setup time
                                           0.0390   slack (MET)

The step counter's output fans out through a 41-load rebuffer into the
branch-metric adders (FAx1, MAJ cells) and a mux tree, 0.864 ns of data path
after a 307 ps launch clock. The worst hold path at FF is the same in both
modes, a shift path from the sample buffer into the smoother, behind the
smoother's own gate:

.. code-block:: text

   Startpoint: u_sample_buffer.macro_data[18]$_DFFE_PP_
   Endpoint: u_offset_smoother.word[147]$_DFFE_PP_ (SI)
                                           0.2090   data arrival time
                                 0.0034    0.1966   library hold time
                                           0.0124   slack (MET)

It is a direct QN to SI wire; the capture clock runs through the smoother's
ICGx3 and three more tree levels, 46 ps later than the launch clock.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (release 3.0)
     - R23 (release 3.1)
   * - Spare cells
     - none
     - 85 groups, 1,275 usable and 425 ties
   * - Power at TT, workload run
     - 92.80 mW
     - 93.02 mW (goal at most 97.0)
   * - Clock network / sequential / combinational / memories
     - 7.97 / 16.72 / 7.99 / 60.12 mW
     - 8.13 / 16.70 / 8.05 / 60.13 mW
   * - Setup at SS, TT, FF (func)
     - +45.9, +339.5, +436.4 ps
     - +39.0, +316.8, +393.3 ps
   * - Hold at SS, TT, FF (func), sign-off
     - +23.9, +23.8, +12.6 ps
     - +23.0, +21.7, +12.4 ps
   * - Shift setup at SS; shift hold at FF
     - +6.34 ns; +12.6 ps
     - +6.36 ns; +12.4 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.0, 71.5, 14.8 ps
     - 14.2, 70.4, 18.2 ps
   * - Gating setup at SS, func and shift
     - +126.9 and +9,086.9 ps
     - +139.5 and +9,099.5 ps
   * - Insertion at SS: det, fab, adc, scan_clk
     - 305.9, 284.0, 271.6, 312.4 ps
     - 303.9, 284.8, 268.5, 309.3 ps
   * - Gated registers and the smoother's registers, insertion at SS
     - 301.0 and 302.1 ps
     - 295.0 and 299.5 ps
   * - Skew at SS: det, scan_clk; det-fab gap at SS and FF
     - 30.7, 38.6 ps; 8.2 and 1.6 ps
     - 32.3, 32.3 ps; 0.2 and 8.8 ps
   * - Standard-cell area
     - 14,145 um2
     - 14,366 um2
   * - Hold and delay cells
     - 0.6%
     - 0.6%
   * - Starting utilization of the unchanged core
     - 52.2%
     - 52.4% with the spares (52.45%)
   * - Static IR drop
     - VDD 0.64%, VSS 0.65%
     - VDD 0.73%, VSS 0.62%
   * - Views check, largest model difference
     - 0 of 13 failed, 0.59 ps
     - 0 of 13 failed, 0.62 ps

Memory padding took 54 inputs in its first round and 7 in its second (run
R22). The power rises by 0.22 mW, most of it in the clock network, whose
leaves reach further round the groups; the spares themselves draw leakage
only.
