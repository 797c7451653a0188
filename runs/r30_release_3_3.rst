R30 Release build of 3.3
========================

Run R30 is the release build of 3.3: ``make signoff`` from a clean clone of
commit c8aa26e, with build linked to an empty folder, started at 16:46 UTC. It
rebuilt release 3.2 and signed it off as itd, and beside that sign-off it
checked the rebuilt base, applied the metal-only fix, built the fix's GDS,
views and picture and signed the fix off as itd_metal_eco. Both sign-offs ran
side by side. The own checks, the views check and the patched copy's function
checks ran on the fix after its sign-off. The make call ended with exit 0
after 157 min 14 s, longer than R27's 111 min because both sign-offs shared the
machine, as did the fix's release bars for the last 20 minutes.

Verdicts
--------

.. code-block:: text

   eco: build/flow/6_final.def sha256 a5838e60afe795aed8cfdd0e8d89d963d12cbe8e3b74d80fd5c4c4a050ebc13f, release 3.2 a5838e60afe795aed8cfdd0e8d89d963d12cbe8e3b74d80fd5c4c4a050ebc13f
   SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 1256 s
   PASS  rebuilt      13 of 13 items passed, 13 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

The base's [[rebuilt]] entries moved to the fix, so itd has 27 checks where R27
had 28. The base DEF equals R27's, and the fix's DEF equals run R29's
(sha256 ec77b573...), so the committed views of eda6de3 passed the rebuilt
check unchanged and the LEF is byte for byte release 3.2's. The lock is not
applicable in a clone. ``signoff lock`` in the main checkout passes.

Frozen goals: cells added, removed, resized and moved 0 each (at most 0), and
nets_rerouted 95 against the bound of 100 written before R29's first sign-off
check. The fix's function checks after its sign-off:

.. code-block:: text

   make: units, output_stage: all passed
   make: units, bad input release 3.2's RTL: caught, 62068 errors
   make: data check PASS: the regenerated data differs from the base by the port's rule alone
   make: data check, 3 bad inputs caught (build/metal_eco/data_check.log)
   make: copied bench PASS: build/metal_eco/src/tests/tb/itd_tb.sv passes all 16 runs
   make: locked bench PASS: tests/tb/itd_tb.sv fails config_midstream alone, on its -16 beats
   make: 0 of the fix's own checks, views check and function checks failed

The choice of the register
--------------------------

The setup slack at SS at bit 5i of both candidate registers, from R27's
sign-off timing, in ps:

.. list-table::
   :header-rows: 1

   * - Field i
     - slot_beat[5i] (det_clk, handover)
     - beat_data[5i] (fab_clk, port)
   * - 0
     - +348.3
     - +433.6
   * - 1
     - +362.6
     - +410.4
   * - 2
     - +349.0
     - +435.7
   * - 3
     - +353.8
     - +411.4
   * - 4
     - +355.7
     - +451.4
   * - 5
     - +345.0
     - +433.8
   * - 6
     - +334.0
     - +412.4
   * - 7
     - +357.5
     - +434.6

The fix goes on beat_data. In R30's sign-off of the fix the same endpoints have
+314.4 to +434.6 ps of setup at SS (the least at fields 7 and 5, whose gates
are farthest) and +45.0 to +51.6 ps of hold at FF.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Recipe
     - Gates (group)
     - Farthest (um)
   * - 0
     - C
     - AO22, AOI22, NOR2, INV, AOI21 (71)
     - 12.3
   * - 1
     - A
     - OAI21, NAND2, INV (71), AOI21 (54)
     - 23.6
   * - 2
     - B
     - AO22, NOR2, INV, AOI22 (54)
     - 23.1
   * - 3
     - A
     - OAI21, NAND2, INV (54), AOI21 (63)
     - 26.7
   * - 4
     - B
     - AO22, NOR2, INV, AOI22 (63)
     - 29.7
   * - 5
     - A
     - OAI21, NAND2, INV (63), AOI21 (70)
     - 39.7
   * - 6
     - B
     - AO22, AOI22, INV, NOR2 (70)
     - 41.1
   * - 7
     - A
     - OAI21, NAND2, INV (70), AOI21 (53)
     - 60.6

32 gates come from groups 71, 54, 63 and 70 within 42 um of the next-state
gate that they drive, and one NOR from group 53 at 60.6 um, because the eight
fields need 13 NOR-type gates where four groups hold 12. The own spare check
reads the 33 names as OWN_USED_SPARES: spare_used 33 of 33, with the ties,
outputs and isolation of the 1,242 unused spares clean and the reach 20.71 um.

Nets
----

The fix changed the pins of 91 nets: 33 new nets of the spare gates, 41 nets
that gained or lost a pin and 17 tie nets. The router moved 4 more
(FIRM_g70_tie0, u_llr_store._0721_, u_output_stage._0280_,
u_output_stage._1014_). scripts/rerouted_nets.py and the sign-off's frozen
check both give 95, against the bound of 100. The supply nets, every component
line and the pins are unchanged, and fill placed no cell.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of the fix are those
of R27, with the same slacks:

.. code-block:: text

   Startpoint: g_engine[1].u_trellis_engine.backward_command[6]$_DFFE_PP_
   Endpoint: g_engine[1].u_trellis_engine.u_backward_branch.metrics[90]$_DFFE_PP_
                                           1.2074   data required time
                                          -1.1373   data arrival time
                                           0.0701   slack (MET)

   Startpoint: u_sample_buffer.u_detect_sequencer.done_in$_SDFF_PP0_
   Endpoint: u_offset_smoother.launch_segment[4]$_DFFE_PP_
                                           0.1885   data required time
                                          -0.2012   data arrival time
                                           0.0127   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2, run R27
     - 3.3, run R30
   * - Setup at SS / TT / FF, func
     - +70.1 / +331.1 / +411.4 ps
     - +70.1 / +331.1 / +411.4 ps
   * - Hold at SS / TT / FF, func
     - +25.1 / +21.1 / +12.7 ps
     - +25.1 / +21.1 / +12.7 ps
   * - Setup at SS in shift
     - +6.33 ns
     - +6.33 ns
   * - Setup at SS into beat_data[5i], worst of eight
     - +410.4 ps
     - +314.4 ps
   * - Own hold at FF (registers, gate enables, memory inputs)
     - 14.2 / 70.9 / 18.1 ps
     - 14.2 / 70.9 / 18.1 ps
   * - Power at TT, workload run
     - 93.47 mW
     - 93.47 mW (93.468 and 93.474 in the reports)
   * - Combinational power
     - 8.24 mW
     - 8.25 mW
   * - Cells from synthesis (sign-off's count)
     - 81,608
     - 81,627 (the patched RTL's own synthesis, for the equivalence check)
   * - Cell area
     - 14,417 um2
     - 14,417 um2
   * - Wire length
     - 826,652 um
     - 828,161 um
   * - Static IR drop, VDD
     - 0.76%
     - 0.76%
   * - Mutants caught, over all (own bench alone) and in control
     - 93.3% (90.0%), 95.0%
     - 93.3% (90.0%), 95.0%
   * - Unjudged DRC markers of the default draw
     - 88,280 in 14 rules
     - 88,368 in 14 rules
   * - Spares used
     - 0 of 1,275
     - 33 of 1,275

The mutant figure of 93.3% counts the extra bench's runs too. By the design's
own bench alone, which binds at a release, both sign-offs read 90.0% over all,
the figure that R29's partial run printed, and coverage 99.6% of lines and
99.3% of branches.



Release bars
------------

``signoff run signoff/itd_metal_eco.toml --release`` on R30's build, started
once the fix's files were written and run beside the end of make signoff and
the two DRC draws below, 130 min 41 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7805 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: lock, antenna, levels, faults

DRC draws
---------

Besides the default draw of the fix's sign-off, ``signoff run
signoff/itd_metal_eco.toml --only drc --seed 11`` and ``--seed 12`` ran on
R30's build (55 and 63 min, beside the release bars). Each read 180 of the
die's 900 windows and found 0 judged violations. Of the 540 windows, 293 are
distinct (window layouts compared with the date records of each GDS left out).

The unjudged markers lie in the same 14 rules in all three draws as in R27's
three draws: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2.
The fix adds no rule. Against R27's draws of the same seeds it adds markers
only in three of them, where its new wires lie: M4.S.5 (+10, +2, +4), M5.S.5
(+4, +2, +2) and V5.M6.AUX.2 (+74, +43, +56), to 88,368, 88,687 and 89,533
markers.

R27's record said that its draws had 14 rules where R23's had 13. The sign-off
logs of R23's release build show 14 rules in its default draw and in its
seed-12 draw, and 13 in its seed-11 draw alone, so R27 has no rule that R23's
draws lacked as a whole. Which rule R23's seed-11 draw lacked was not
determined. R23's per-rule reports had been removed from the machine before the
comparison was made, and a rebuild of R23 from f4dc462 with a new seed-11 draw
was stopped unfinished to leave the machine to the release bars. The rarest
rule of R27's draws, V1.S.4 (2 to 4 markers in a draw), is the likely one.

Not checked
-----------

The new case llr_range runs on the RTL only (the fix's coverage and mutant
checks and make metal-eco-copy-bench), because the sign-off's gate-level check
takes the twelve runs of the design file. On the netlists the fix's gates are
exercised by config_midstream's sector E, whose 1,385 fields of -16 the
gate-level runs of both netlists pass, and proved by the equiv and rtl checks.
