R41 Release 3.6
===============

Run R41 is ``make signoff`` from a clean clone of commit 0041e96, with build
linked to an empty folder. The make call took 84 min 58 s, with at most 26.6 GB
of the machine in use. The three-engine grade's flow (run R42) ran beside it
for its first 8 minutes, and ``.ci/run`` on 96afabe from its second minute to
its tenth. It built
the base from synthesis and signed it off, ran the own checks, the views check
and the extra runs, compared the base's final DEF with eco/base_def.sha256,
applied the metal-only fix, and signed the fix off, each sign-off after the
other.

.. code-block:: text

   SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   eco: build/flow/6_final.def sha256 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758, planned base 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758
   rerouted: 91 nets rerouted or new
   SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   OWN spare_reach_um 20.55 <=21 PASS
   OWN spare_share_pct 1.53 1.3-1.6 PASS
   OWN spare_used 33 33 PASS
   own: 0 of 9 checks failed
   views: 0 checks of the views failed
   make: 0 of the fix's own checks, views check and function checks failed

The base DEF is byte for byte that of trial run R40, so the fix's wiring and
the committed views fit it: the fix's rebuilt check passed (13 of 13). The own
checks pass on the base and on the fix. The extra runs at four engines passed
7 of 7:

.. code-block:: text

   resyncs_in_detection pass     0.7 s
   sectors_after_full_queue pass     1.8 s
   resync_pairs_in_detection pass     0.9 s
   sector_after_full_token_memory pass     3.4 s
   command_det_reset    pass     0.1 s
   command_reset_edges  pass     3.9 s
   command_window       pass     6.4 s

The patched copy's output_stage bench passed and its run on the base's beat
port failed as it must (119,062 errors), the data check found the regenerated
data different from the base's by the port's rule alone and caught its three
bad inputs, the copied bench passed 16 of 16, and the locked bench failed
config_midstream alone, on its -16 beats.

Sign-off figures
----------------

From the fix's sign-off report (build/signoff/metal_eco/report.json):

.. code-block:: text

   setup/func/SS  0.051392 ns, g_engine[3].u_trellis_engine.backward_sample[0]$_DFFE_PP_/QN to g_engine[3].u_trellis_engine.u_backward_branch.metrics[17]$_DFFE_PP_/D
   hold/func/FF   0.01295 ns, u_sample_buffer.request_macro[9]$_DFF_P_/QN to u_offset_smoother.u_step.state[8]$_DFFE_PP_/SI
   goals: nets_rerouted 91 (at most 100), power_mw 93.57 (at most 97), cells added, removed, resized, moved 0
   mutants: all 93.333 %, 28 of 30 caught; control 95 %, 19 of 20 caught
   drc: 0 violations; 88912 markers lie in 14 rules that stock blocks break too, and are not judged

Setup at SS / TT / FF is +51.4 / +334.4 / +436.5 ps, and hold +21.0 / +19.0 /
+13.0 ps (shift: setup +6.45 / +6.61 / +6.69 ns, hold +41.8 / +26.2 /
+13.0 ps). The worst hold at FF is at the scan input of a smoother register.
The static IR drop is 5.43 mV on VDD and 4.34 mV on VSS (0.78% and 0.62%).
Power at TT is 93.57 mW: clock network 8.08, sequential 17.20, combinational
8.13 and memories 60.17 mW. Standard-cell area is 14,625 um2, and
synthesis gave 83,085 cells for the base. Coverage is 99.5% of lines and 99.3%
of branches.

The mutant draw caught 28 of 30 (90.0% by the design's own bench alone) and 19
of 20, on the base and on the fix, with survivors 26, 29 and 97, the same as
release 3.5's. Each was written into a scratch copy of 96afabe and failed the
unit bench that the Tautog-ITD verification plan, section Mutants and
coverage, names for it: detect_release (0 of 9 passed), output_stage (2
failed) and trellis_engine (5 of 5 cases failed, 410 port turn errors).

The DRC deck ran on 180 of the die's 900 windows and judged no violation. Its
88,912 stock markers on the fix lie in the 14 rules of release 3.5's default
draw: V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2, LIG.S.4-5, V2.M3.AUX.2, M4.S.5,
V6.M7.AUX.2, LIG.LISD.S.7, V0.S.1, M5.S.5, M4.S.3, M4.S.4, GATE.S.1 (11
markers) and V1.S.4 (2).

Own checks on the fix
---------------------

.. code-block:: text

   OWN clock_skew_det_clk_SS 29.7 80 PASS
   OWN clock_insertion_det_clk_SS 305.8 350 PASS
   OWN clock_mean_gap_det_fab_SS 0.6 40 PASS
   OWN clock_mean_gap_det_fab_FF 6.2 40 PASS
   OWN hold_margin_register_func_FF 14.2 6 PASS
   OWN hold_margin_gate_func_FF 72.6 6 PASS
   OWN hold_margin_memory_func_FF 18.1 11 PASS
   OWN gating_setup_func_SS 189.6 0 PASS
   OWN hold_cell_area_share 0.6 10 PASS
   OWN start_utilization 52.7 <=53.5 PASS

Skew at SS is 29.7 ps for det_clk (release 3.5: 52.8 ps), 5.1 for fab_clk, 5.3
for adc_clk and 32.9 for scan_clk; insertion at SS is 305.8, 293.0, 278.3 and
314.8 ps, and at FF 189.8, 187.7, 174.4 and 196.3 ps. The hand-off models lie
within 0.90 ps of the routed netlist, port by port.

Choice of the register
----------------------

The worst setup slack at SS into bit 5i, from the base's sign-off
(timing/func/SS, sta.tsv), is +376.0 ps at the handover's slot_beat (bit 10)
and +351.9 ps at the port's beat_data (bit 25). For the first time slot_beat
has the larger slack. The fix stays on beat_data, whose patches, recipes and
function checks releases 3.3 to 3.5 built: after the fix the paths into
beat_data[5i] have at least +226.8 ps of setup at SS (bit 35) and +44.6 ps of
hold at FF (bit 30), and moving the fix to slot_beat would be new work that
this release does not take on.

Crossings of det_clk and fab_clk
--------------------------------

scripts/crossing_slack.tcl, run with OpenROAD on the fix's sign-off database,
parasitics and applied constraints (build/signoff/metal_eco) at each corner,
gave the worst path of each direction and check, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - det to fab setup
     - det to fab hold
     - fab to det setup
     - fab to det hold
   * - SS
     - +226.8
     - +86.9
     - +215.7
     - +51.5
   * - TT
     - +479.9
     - +48.6
     - +452.3
     - +31.0
   * - FF
     - +619.8
     - +27.8
     - +583.6
     - +15.3

.. code-block:: text

   crossing: SS det_clk to fab_clk setup slack 226.8 ps, u_output_stage.u_handover.slot_beat[37]$_DFFE_PP_/QN to u_output_stage.u_port.beat_data[35]$_DFFE_PP_/D
   crossing: FF det_clk to fab_clk hold slack 27.8 ps, u_output_stage.u_handover.slot_beat[41]$_DFFE_PP_/QN to u_output_stage.u_port.beat_drop$_SDFFE_PP0P_/D
   crossing: FF fab_clk to det_clk hold slack 15.3 ps, u_output_stage.u_command_parser.cfg_two_iter$_SDFFE_PP1P_/QN to u_ingest.u_ingest_framer.two_iter_sample$_DFF_P_/D

The det to fab setup path at SS equals the sign-off's own worst setup slack
into beat_data[5i] (+226.8 ps, bit 35). The Tautog-ITD integration notes,
section Clocks, turn these into the phase allowed at the pins.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R37 (release 3.5, the fix)
     - R41 (release 3.6, the fix)
   * - Setup at SS / TT / FF, func
     - +66.3 / +332.1 / +418.8 ps
     - +51.4 / +334.4 / +436.5 ps
   * - Hold at SS / TT / FF, func
     - +26.7 / +21.3 / +11.2 ps
     - +21.0 / +19.0 / +13.0 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2 / 69.0 / 17.8 ps
     - 14.2 / 72.6 / 18.1 ps
   * - Skew at SS: det, fab, adc, scan_clk
     - 52.8 / 14.4 / 3.4 / 52.8 ps
     - 29.7 / 5.1 / 5.3 / 32.9 ps
   * - Power at TT
     - 94.36 mW
     - 93.57 mW
   * - IR drop, VDD / VSS
     - 1.14 / 0.93%
     - 0.78 / 0.62%
   * - Standard-cell area
     - 14,824 um2
     - 14,625 um2
   * - Wire length
     - 908,342 um
     - 846,103 um
   * - Spare groups, reach
     - 85, 20.74 um
     - 85, 20.55 um
   * - Nets rerouted by the fix (sign-off's count)
     - 98
     - 91
   * - Mutants, fix's draw
     - 93.3 / 95.0%
     - 93.3 / 95.0%
   * - DRC stock markers (rules)
     - 89,843 (14)
     - 88,912 (14)

Release bars and DRC draws
--------------------------

On R41's build, after R41 had ended, ``signoff run signoff/itd_metal_eco.toml
--release --out build/signoff/release_metal_eco`` took 30 min 42 s, beside
the end of run R42, and ``signoff run signoff/itd.toml --release --out
build/signoff/release_base`` then took 43 min 43 s:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Beside the base's bars, DRC draws of the fix with ``--only drc --seed 11`` and
``--seed 12``, each with its own --out, took 17 min 28 s and 16 min 56 s and
judged no violation:

.. code-block:: text

   seed 11: PASS  drc          3 of 3 items passed, 1046 s
            note: 87837 markers lie in 13 rules that stock blocks break too, and are not judged
   seed 12: PASS  drc          3 of 3 items passed, 1014 s
            note: 89037 markers lie in 14 rules that stock blocks break too, and are not judged

The seed-11 draw has the default draw's rules without V1.S.4, and the seed-12
draw the same 14 rules as the default draw.
