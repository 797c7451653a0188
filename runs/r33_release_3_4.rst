R33 Release 3.4
===============

Run R33 is ``make signoff`` from a clean clone of commit 7a31919, with build
linked to an empty folder. The make call took 56 min 24 s. Its two sign-offs
ran side by side, and 11 minutes in the kernel killed the base's for lack of
memory:

.. code-block:: text

   Out of memory: Killed process 30996 (python3) total-vm:19590824kB, anon-rss:14002792kB
   /bin/bash: line 1: 30996 Killed                  signoff run signoff/itd.toml --record --out build/signoff/full

The machine's used memory had reached 48,071 MB of 48 GB. The fix's sign-off
went on to its end. ``make signoff-base`` on the same build then ran the base's
sign-off, own checks, views check and extra runs alone, in 36 min 3 s, with at
most 26 GB in use. Commit 48e3b6a makes ``make signoff`` run the two sign-offs
one after the other.

.. code-block:: text

   eco: build/flow/6_final.def sha256 8d21658be3e3c39eb06b8e61ca0b0b5ee4f7d96cdeda22e5dcce0f08cc8aba58, planned base 8d21658be3e3c39eb06b8e61ca0b0b5ee4f7d96cdeda22e5dcce0f08cc8aba58
   rerouted: 95 nets rerouted or new
   SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OWN spare_reach_um 31.29 <=21 FAIL
   own: 1 of 9 checks failed
   views: 0 checks of the views failed

The base DEF and the fix's DEF are byte for byte those of run R32 (base
8d21658b..., fix 8448f529...), so the committed views, which R32 wrote, passed
the fix's rebuilt check (13 of 13). The own checks failed on the spare reach
alone, on the base and on the fix, and the fix's views check, the extra runs
(5 of 5 at four engines) and the patched copy's unit bench, data check, copied
bench (16 of 16) and locked-bench run (config_midstream alone fails, 716
beats) passed. The fix's frozen check kept ports, pins, pin order, outline,
placement, base layers and the clock tree, and its goals held 0 cells added,
removed, resized and moved and 95 nets rerouted (bound 100).

Spare reach
-----------

.. code-block:: text

   spare_check: farthest cell rebuffer13448 at (239.71, 30.10), 31.29 um from FIRM_g08 at (236.09, 2.43)

rebuffer13448 is an inverter that detailed placement's setup repair put in a
rebuffered chain (rebuffer13447, rebuffer13448, rebuffer9387), in top-level
rows east of the engines and south of the port logic. Global placement left no
logic within 40 um of the lattice points there, so the spare stage left them
out as empty rows, and it saw every logic cell within 19.90 um. Run R25 had
met the same class of cell at the edge of the logic and kept the edge points;
this chain lies in the empty area itself. A fix changes the spare stage and so
the base, and is not made in this release (signoff/pending).

Worst paths
-----------

The worst setup path at SS (func), the same on the base and the fix, runs
inside engine 1:

.. code-block:: text

   Startpoint: g_engine[1].u_trellis_engine.queue_read$_SDFFE_PP0P_
   Endpoint: g_engine[1].u_trellis_engine.u_warm_branch.metrics[86]$_DFFE_PP_
                                           0.0509   slack (MET)

The worst hold path at FF, both modes:

.. code-block:: text

   Startpoint: g_engine[2].u_trellis_engine.u_segment_statistic.partial[10]$_DFFE_PP_
   Endpoint: g_engine[2].u_trellis_engine.u_window_fetch.u_window_stream.buffer_layout[19]$_DFFE_PP_
                                           0.0132   slack (MET)

Choice of the register
----------------------

The fix's register was chosen again by slack on the new base. The worst setup
slack at SS into bit 5i, from the base's sign-off (timing/func/SS, sta.tsv), is
+334.8 ps at the handover's slot_beat (bit 15) and +397.0 ps at the port's
beat_data (bit 20), so the fix stays on beat_data. After the fix the paths
into beat_data[5i] have at least +244.7 ps of setup at SS (bit 25) and
+42.0 ps of hold at FF (bit 0).

Crossings of det_clk and fab_clk
--------------------------------

scripts/crossing_slack.tcl read the fix's sign-off database, parasitics and
applied constraints (build/signoff/metal_eco) at each corner and gave the
worst path of each direction and check, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - det to fab setup
     - det to fab hold
     - fab to det setup
     - fab to det hold
   * - SS
     - +244.7
     - +94.3
     - +200.4
     - +47.2
   * - TT
     - +489.1
     - +51.9
     - +424.8
     - +28.0
   * - FF
     - +627.5
     - +26.1
     - +548.0
     - +14.8

On R32's base the script's det to fab setup path at FF gave +674.0 ps, the
figure of the sign-off's own setup report for that path, so the script reads
the constraints as the sign-off applied them. The Tautog-ITD integration notes,
section Clocks, turn these into the phase allowed at the pins.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R30 (release 3.3)
     - R33 (release 3.4, the fix)
   * - Setup at SS / TT / FF, func
     - +70.1 / +331.1 / +411.4 ps
     - +50.9 / +337.7 / +426.7 ps
   * - Hold at SS / TT / FF, func
     - +25.1 / +21.1 / +12.7 ps
     - +26.4 / +23.3 / +13.2 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2 / 70.9 / 18.1 ps
     - 14.2 / 68.5 / 18.2 ps
   * - Skew at SS: det, fab, adc, scan_clk
     - 30.7 / 9.8 / 2.2 / 38.2 ps
     - 41.9 / 17.9 / 7.1 / 41.9 ps
   * - Power at TT
     - 93.47 mW
     - 94.33 mW
   * - IR drop, VDD / VSS
     - 0.76 / 0.62%
     - 1.02 / 0.83%
   * - Standard-cell area
     - 14,417 um2
     - 14,600 um2
   * - Spare groups, reach
     - 85, 20.71 um
     - 84, 31.29 um
   * - Mutants, fix's draw
     - 93.3 / 95.0%
     - 96.7 / 95.0%

The base's mutant draw caught 28 of 30 (90.0% by the design's own bench alone)
and 19 of 20, with survivors 26, 29 and 96, the changes that the unit benches
catch (Tautog-ITD verification plan, section Results).

Release bars and a second DRC draw
----------------------------------

On R33's build, after R34 had ended, ``signoff run signoff/itd_metal_eco.toml
--release`` took 34 min 5 s, and a DRC draw with ``--only drc --seed 11`` ran
beside it for 16 min 41 s:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: lock, antenna, levels, faults
   note: 86331 markers lie in 13 rules that stock blocks break too, and are not judged

Neither draw judged a violation. The default draw's 85,992 stock markers lie in
12 rules and the seed-11 draw's 86,331 in the same 12 and V1.S.4 (4 markers).
All 13 are among the 14 stock classes of run R30's three draws, and GATE.S.1,
the 14th, came in neither. The seed-12 draw and the release bars of the base
(signoff/itd.toml) were not run.
