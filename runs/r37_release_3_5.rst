R37 Release 3.5
===============

Run R37 is ``make signoff`` from a clean clone of commit d2373fc, with build
linked to an empty folder. The make call took 95 min 45 s, with at most 26.0 GB
of the machine in use; the three-engine grade's flow (run R38) ran beside it
for its first 5 minutes. It built the base from synthesis and signed it off,
ran the own checks, the views check and the extra runs, compared the base's
final DEF with eco/base_def.sha256, applied the metal-only fix, and signed the
fix off, each sign-off after the other.

.. code-block:: text

   SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   eco: build/flow/6_final.def sha256 403f620b4966b923e595fe229ff3b2160740087899865cdc8a9d38dca8b4c27e, planned base 403f620b4966b923e595fe229ff3b2160740087899865cdc8a9d38dca8b4c27e
   rerouted: 99 nets rerouted or new
   SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   OWN spare_reach_um 20.74 <=21 PASS
   OWN spare_share_pct 1.53 1.3-1.6 PASS
   own: 0 of 9 checks failed
   views: 0 checks of the views failed
   make: 0 of the fix's own checks, views check and function checks failed

The base DEF is byte for byte that of trial run R36, so the fix's wiring and
the committed views fit it: the fix's rebuilt check passed (13 of 13), and
every committed text view equals the one that R37 wrote. The own checks pass
on the base and on the fix. The extra runs at four engines passed 6 of 6:

.. code-block:: text

   resyncs_in_detection pass     0.7 s
   sectors_after_full_queue pass     1.8 s
   resync_pairs_in_detection pass     1.0 s
   command_det_reset    pass     0.2 s
   command_reset_edges  pass     3.7 s
   command_window       pass     8.9 s

The patched copy's output_stage bench passed and its run on the base's beat
port failed as it must, the data check found 1,385 fields of 10000 become
10001 and nothing else, the copied bench passed 16 of 16, and the locked bench
failed config_midstream alone, on its -16 beats (716 beats).

Spare cells
-----------

.. code-block:: text

   spares: 85 groups (69 lattice, 8 reach, 8 engine), 1700 cells with 425 ties, 237.9 um2
   spare_check: farthest cell u_sample_buffer._07961_ at (160.62, 126.76), 20.74 um from FIRM_g68 at (178.52, 123.93)

The farthest cell of the final layout is a sample-buffer gate at the south
edge of the memory row, not a repair cell in the empty rows: the lattice now
runs through those rows (see doc/layout.png).

Fix
---

.. code-block:: text

   fix: field 0 takes recipe C, its farthest gate 13.3 um from the register's gate
   fix: field 7 takes recipe A, its farthest gate 57.6 um from the register's gate
   fix: field 0 drives u_output_stage._6118_/B1 from metal_llr_f0_value
   fix: field 7 max slack at slow through the fix 259.6 ps
   fix: field 1 min slack at fast through the fix 63.5 ps

The fix took 33 spares of groups 53 (one AOI21), 54, 63, 70 and 71 (the
changed nets name those groups). Fields 0 to 6 have their farthest gate within
40.1 um of the register's gate, and field 7 57.6 um. The next-state gate of
bit 0 takes the loaded value on one pin, B1. The sign-off's frozen check kept
ports, pins, pin order, outline, placement, base layers and the clock tree,
and its goals held 0 cells added, removed, resized and moved and 98 nets
rerouted against the bound of 100. The fix's own count, from the two DEFs, is
99; the two counts were not compared net by net, and both lie within the
bound.

Choice of the register
----------------------

The worst setup slack at SS into bit 5i, from the base's sign-off
(timing/func/SS, sta.tsv), is +303.0 ps at the handover's slot_beat (bit 10)
and +343.9 ps at the port's beat_data (bit 25), so the fix stays on beat_data.
After the fix the paths into beat_data[5i] have at least +277.7 ps of setup at
SS (bit 35) and +44.4 ps of hold at FF (bit 20).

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
     - +277.7
     - +98.8
     - +96.2
     - +53.1
   * - TT
     - +508.5
     - +58.6
     - +383.7
     - +30.0
   * - FF
     - +636.9
     - +34.7
     - +542.8
     - +13.4

.. code-block:: text

   crossing: SS fab_clk to det_clk setup slack 96.2 ps, u_output_stage.u_port.take_toggle$_SDFFE_PP0P_/QN to u_output_stage.u_beat_fifo.used[3]$_SDFF_PP0_/D
   crossing: FF det_clk to fab_clk hold slack 34.7 ps, u_det_reset_sync.u_sync.stage2$_DFF_P_/QN to u_det_reset_align.det_rst$_DFF_P_/D
   crossing: FF fab_clk to det_clk hold slack 13.4 ps, u_output_stage.u_command_parser.cfg_spacing[2]$_SDFFE_PP0P_/QN to u_ingest.u_ingest_framer.spacing_sample[2]$_DFF_P_/D

The det to fab setup path at SS equals the sign-off's own worst setup slack
into beat_data[5i] (+277.7 ps, bit 35). The Tautog-ITD integration notes,
section Clocks, turn these into the phase allowed at the pins.

Worst paths
-----------

The worst setup slack at SS (func) is +66.3 ps, on the base and on the fix.
The worst hold slack at FF (func) is +11.2 ps, from the port wb_in[171] into
the first write-back stage (u_wb_pipe.u_stage1.data_out[171]), where the port's
input delay sets the budget; the own hold check, which takes registers and
memory inputs, gives 14.2 ps at registers and 17.8 ps at memory inputs. The
memory-input padding of the hold repair ran four rounds (30, 2, 2 and 1
inputs).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R33 (release 3.4, the fix)
     - R37 (release 3.5, the fix)
   * - Setup at SS / TT / FF, func
     - +50.9 / +337.7 / +426.7 ps
     - +66.3 / +332.1 / +418.8 ps
   * - Hold at SS / TT / FF, func
     - +26.4 / +23.3 / +13.2 ps
     - +26.7 / +21.3 / +11.2 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2 / 68.5 / 18.2 ps
     - 14.2 / 69.0 / 17.8 ps
   * - Skew at SS: det, fab, adc, scan_clk
     - 41.9 / 17.9 / 7.1 / 41.9 ps
     - 52.8 / 14.4 / 3.4 / 52.8 ps
   * - Power at TT
     - 94.33 mW
     - 94.36 mW
   * - IR drop, VDD / VSS
     - 1.02 / 0.83%
     - 1.14 / 0.93%
   * - Standard-cell area
     - 14,600 um2
     - 14,824 um2
   * - Spare groups, reach
     - 84, 31.29 um
     - 85, 20.74 um
   * - Mutants, fix's draw
     - 96.7 / 95.0%
     - 93.3 / 95.0%
   * - DRC stock markers (rules)
     - 85,992 (12)
     - 89,843 (14)

The mutant draw caught 28 of 30 (90.0% by the design's own bench alone) and 19
of 20, on the base and on the fix, with survivors 26, 29 and 97. Each was
written by hand into a scratch clone of d2373fc and failed the unit bench that
the Tautog-ITD verification plan, section Mutants and coverage, names for it.
The DRC deck ran on 180 of the die's 900 windows and judged no violation. Its
89,843 stock markers on the fix lie in 14 rules that stock blocks break too:
V4.M5.AUX.2, V5.M6.AUX.2, M1.S.2, LIG.S.4-5, V2.M3.AUX.2, M4.S.5,
V6.M7.AUX.2, LIG.LISD.S.7, M5.S.5, V0.S.1, M4.S.3, M4.S.4, GATE.S.1 (11
markers) and V1.S.4 (5). These are the 14 stock classes of run R30's three
draws, of which run R33's two draws had 13.

Release bars and a second DRC draw
----------------------------------

On R37's build, after R38 had ended, ``signoff run signoff/itd_metal_eco.toml
--release`` took 37 min 0 s, beside run R39, and ``signoff run
signoff/itd.toml --release`` on the base then took 39 min 36 s:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Beside the base's bars, a DRC draw of the fix with ``--only drc --seed 11``
took 18 min 25 s and judged no violation:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1102 s
   note: 87646 markers lie in 13 rules that stock blocks break too, and are not judged

Its 13 rules are those of the default draw without GATE.S.1. The seed-12 draw
was not run.
