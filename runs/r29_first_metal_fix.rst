R29 First metal-only fix, on a scratch copy of run R27's database
==================================================================

Run R29 applies release 3.3's fix (the port's LLRs within -15 to 15) to run
R27's final database, rebuilt by make in R27's own clone, with the stages of
``eco/metal_eco.mk`` and ``flow/metal_fix.tcl`` as committed in 684b404. The
rebuilt base DEF matched R27's checksum, and a second rebuild of the base in
the same folder gave the same DEF and the same fixed DEF
(sha256 ec77b573...). The checks below ran on that layout before the release
build, and the committed views and picture of eda6de3 were written from it.

Choice of the register
----------------------

The setup slack at SS at bit 5i of both candidate registers, from R27's
sign-off timing (timing/func/SS), in ps:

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

The worst is +334.0 ps at slot_beat and +410.4 ps at beat_data, so the fix goes
on beat_data. The worst path into beat_data's D pins starts at the handover's
offer_toggle (the load enable), and the data bits have more slack still.

Spares
------

The fix takes 33 gates. Each field's gates come nearest first to the
next-state gate of its bit 5i, with its output gate first:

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

``build/metal_eco/used_spares.tsv`` holds each gate with its role and
distance. 32 gates come from groups 71, 54, 63 and 70 within 42 um, and one NOR
from group 53 at 60.6 um, because the eight fields need 13 NORs where four
groups hold 12.

Routing
-------

91 nets changed their pins: 33 new nets of the spare gates, 41 nets of the slot
register, the loaded values and front_pending that gain or lose a pin, and 17
tie nets. The incremental global route and the detailed route took 12 s on six
threads and left no violation. Against R27's DEF, ``scripts/rerouted_nets.py``
counts 33 new nets and 62 nets with other wires or pins, 4 of them neighbours
(FIRM_g70_tie0, u_llr_store._0721_, u_output_stage._0280_,
u_output_stage._1014_), 95 in all, with the supply nets and every component
line unchanged. The bound of 100 in signoff/itd_metal_eco.toml was written from
this count before the first sign-off run of the fix.

The flow's own extraction gives the changed paths at least +272.0 ps of setup
at SS (field 5) and +63.6 ps of hold at FF (field 1). The block's worst setup
and hold in the flow stay those of the base, +64.2 and +14.2 ps.

Checks
------

Parts of the sign-off, each with its own --out on this layout::

    PASS  equiv        6 of 6 items passed, 210 s
    PASS  frozen       7 of 7 items passed, 436 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 452 s

The goals check measured cells added, removed, resized and moved at 0 and
nets_rerouted at 95 (at most 100). Its other goals need the full run. Mutants
caught 90.0% over all and 95.0% in control, by the design's own bench.

The own checks on the fixed layout, with the 33 spares as OWN_USED_SPARES,
failed 0 of 9 (spare_used 33 of 33, reach 20.71 um, hold at FF 14.2 / 70.9 /
18.1 ps, gated depth 6 against 6), and the views check failed 0 of 13. The LEF
is byte for byte release 3.2's. The Liberty models and hand-off constraints
differ from release 3.2's, and the clock means in the constraints' comments
moved by up to 1.9 ps, because the register nearest the mean arrival was chosen
again.

Function checks on the patched copy:

* make metal-eco-data-check: 1,385 fields of 10000 became 10001, all in
  expected/llr_9.hex (716 beats), the 22 count lines and every other file
  unchanged, and the three bad inputs caught.
* make metal-eco-locked-bench: the locked bench on the patched RTL with the
  base's data passed 14 runs and failed config_midstream alone::

      ERROR stream step 2, llr_9.hex beat 18 (edge at 31138.5 ns): expected drop 0 last 0 LLRs -1 -1 -1 0 -4 -12 -16 -16, got drop 0 last 0 LLRs -1 -1 -1 0 -4 -12 -15 -15
      stream step 2: llr_9.hex has 716 wrong beats
      14 passed, 1 failed (config_midstream), 0 misses

* the patched output_stage bench passed, and failed on release 3.2's RTL with
  62,068 errors.

Bad inputs
----------

The base check (make metal-eco-base) was run on a copy of R27's DEF in which
spare FIRM_g00_AO22x1_0 stands one row higher::

    eco: .../changed_base.def sha256 b5142c2f..., release 3.2 a5838e60...
    eco: FAIL the rebuilt base differs from release 3.2's final DEF

The picture script failed as it must on four marks for its three colours.

Not run
-------

The whole sign-off, DRC, LVS, power and IR did not run on this layout. They
run in the release build (run R30).
