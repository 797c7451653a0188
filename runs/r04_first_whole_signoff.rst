R04 First whole sign-off
========================

Run R04 rebuilt the block from commit ab62b21 (RTL of c478dbe, clock tree
stage with the adc_clk root matched to the det_clk mean) with ``make gds
picture`` on an empty build folder, and then ran the whole sign-off,
``signoff run signoff/itd.toml``, in modes func and shift at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - det_clk setup WNS (ps)
     - fab_clk (ps)
     - adc_clk (ps)
   * - detailed placement
     - +92.9
     - +452.2
     - +1070.6
   * - clock tree (828 hold cells)
     - +59.1
     - +408.1
     - +997.5
   * - global route (93 more hold cells)
     - +43.1
     - +394.9
     - +1003.0
   * - detailed route, extracted
     - +60.1
     - +407.3
     - +1016.5

The router reported no violation and the final stage's route, wire, antenna
and grid checks passed. The sign-off command took 23.5 minutes and ended
``SIGNOFF FAIL``: 23 checks passed, with setup +71.2 ps and hold +8.2 ps as
its worst slacks, DRC, LVS, gate-level simulation, equivalence of the final
netlist and routing among them. Excerpt of its summary::

    ERROR power        0 of 1 items passed, 518 s
            error run: the parasitics do not fit the layout (instance cmd_data\[20\]_port15282:A not found)
    ERROR ir           0 of 1 items passed, 518 s
    FAIL  electrical   13 of 14 items passed, 625 s
            fail pending/*: nothing fails under the pending row itd:electrical: remove the row
    FAIL  parasitics   0 of 3 items passed, 628 s
            fail SS: 8 of 81298 loaded nets have no or partial parasitics (unrouted or open?): cmd_data[20], ...
    OPEN  goals        0 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL itd (not signed off): 23 passed; failed: power, ir, parasitics, electrical; open: goals, record

Cause and fix. The clock tree stage gave every input that still met logic
directly a port buffer by hand, and took the unread command bits
cmd_data[27:20] along: each got a buffer that drove nothing, named after the
bus bit with its brackets. Those nets had no parasitics, and the bracketed
names did not match between the DEF and the parasitics, so power and IR drop
could not run. The stage now skips unread inputs and writes port buffer
names without brackets (commit 50eae40). The slew on the adc_clk root mux
that R03 failed on passed here, so its pending row was removed.
