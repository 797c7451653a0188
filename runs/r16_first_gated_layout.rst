R16 First gated layouts
=======================

Run R16 is the first layout of release 3.0 and the two trials that followed it,
all in the main checkout. The first gated layout (R16a) was built from commit
cc21b8c with the power goal of 97.0 mW already set (552e2cf), and signed off
whole with ``make signoff SIGNOFF_FLAGS=`` (no record). The trials R16b and
R16c changed one thing each and were judged with ``signoff run
signoff/itd.toml --only clocks,electrical,slack``.

First gated layout (R16a)
-------------------------

Synthesis put 460 gates of ICGx5_ASAP7_75t_L on 11,541 flops (at most 32 a
gate), and placement sized them by flop count. The whole sign-off took 44
minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 487 s
   FAIL  electrical   11 of 13 items passed, 1364 s
           fail slew/func/SS: 27 pins over; worst rebuffer1027/A 0.365 ns (at most 0.32),
           g_engine[1].u_trellis_engine.u_metric_store.entries[1079]$_DFFE_PP_/SE 0.3492 ns
   PASS  slack        36 of 36 items passed, 1381 s
   PASS  power        5 of 5 items passed, 1459 s
   FAIL  clocks       14 of 16 items passed, 2309 s
           fail slew/func/TT: 66.904 ps (at most 60),
           g_engine[3].u_trellis_engine.u_metric_store.entries[83]$_DFFE_PP_/CLK; 53 of 22247 pins over
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL itd (not signed off): 26 passed; failed: clocks, electrical, rebuilt, record

rebuilt failed because views/ still held release 2.1's views, and record
because the run wrote no record. The figures against release 2.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 2.1)
     - R16a
   * - Power at TT, workload run
     - 107.59 mW
     - 93.23 mW (goal at most 97.0)
   * - Clock network / sequential / combinational power
     - 10.33 / 27.50 / 9.61 mW
     - 7.38 / 16.79 / 8.96 mW
   * - Macro power
     - 60.15 mW
     - 60.09 mW
   * - Setup slack at SS, gating checks included
     - +55.8 ps
     - +33.1 ps
   * - Hold slack at FF
     - +11.4 ps
     - +11.2 ps
   * - Standard-cell area
     - 15,146 um2
     - 14,143 um2
   * - Hold cells at the tree stage
     - 825
     - 854

The saving of 14.4 mW lies within 0.7 mW of the 13.7 mW estimate of run R15,
most of it in the sequential group, as the estimate expected.

Two faults of the first layout
------------------------------

Clock slew. A gate of 32 flops drove leaves of up to 67 ps at TT against the
60 ps limit, on metric-store entries whose flops spread over the engine's
slice. At most 24 flops a gate (three gates of 21 on a 63-bit entry) took the
gates from 460 to 608. R16b, built that way at commit b65c175, passed the
clock check, 16 of 16.

Scan enable slew. The scan enable's tree now reaches 608 gates beside the
22,227 scan flops. Its extracted slew was up to 427 ps in R16b against 320 ps,
although every repair step had run. Case analysis holds scan_en in both modes,
so the timer carried no slew on its net and the repair saw nothing to mend. A
scratch session on R16b's final database showed the same 21 pins over with
the case analysis lifted, and one repair then mended all of them. The repair
after the tree, after global routing and on the extracted wires now lifts the
case analysis on scan_en for its own run and sets it again after (R16c).

Pins and abstract
-----------------

The first layout placed its pins anew, and 275 of them differed from release
2.1's. The floorplan now draws each signal pin from flow/pin_places.tsv, which
scripts/pin_places.py writes from release 2.1's abstract. From R16b on, the
new DEF's 656 signal pins equal release 2.1's, and the LEF that make views
writes is byte for byte release 2.1's committed views/itd.lef.

Not run
-------

The own checks of R16a ran on a database that the next trial had already
overwritten, so their results are not used. R16b and R16c were not signed off
whole.
