R36 Token memory layout and fix trial
=====================================

Run R36 lays out commit 0ffe67b, whose RTL spills the token queue to the token
memory and whose spare stage keeps the whole lattice, with ``make final gds``
at four engines and ``make NUM_ENGINES=3 THREADS=4 gds`` at three, each in a
clean clone with build linked to an empty folder, side by side. It then runs
the metal-only fix's stages (``make metal-eco metal-eco-views``) on the
four-engine base as a trial. Nothing of R36 is signed off. It gave the base
checksum and the hand-off views that commit d4fa7fa holds.

Earlier trials
--------------

Two trials came before it and decided two changes.

On release 3.4's RTL, keeping every lattice point met the reach at both grades
(20.60 um at four engines, 20.57 um at three) but took 89 and 80 groups, a
share of 1.62% and 1.60% against 1.6%. With one group per 2,000 engine-slice
cells in place of 1,750 the same layouts gave 85 and 77 groups, 1.55% and
1.54%, and a reach of 20.68 and 20.57 um. Commit 4417951 takes both changes.

On the RTL of 619ae48 the fix stopped at once:

.. code-block:: text

   Error: metal_fix.tcl, 94 fix: bit 0 of u_output_stage.u_port.beat_data has 2 pins that take the offered value

Synthesis had tied A2 and A3 of the AO32 in front of beat_data[0] to the loaded
value. Commit b3dc5ec moves every pin on the loaded net, and the trial then made
the fix with 95 nets rerouted.

Layout
------

.. code-block:: text

   Note: [FLOW-040] 83196 cells, 22574 of them registers, area 44899.7; the clock of 1000 ps is met with 37 ps to spare
   floorplan: utilization 52.42% of the core
   spares: 85 groups (69 lattice, 8 reach, 8 engine), 1700 cells with 425 ties, 237.9 um2
   spares: every logic cell within 19.93 um and every region row within 19.68 um of a group
   timing: det_clk  WNS 53.4 ps, TNS 0.0 ps, 0 failing endpoints
   eco: worst hold slack in fast after the repair 14.2 ps
   final: routed design passed its checks

The four-engine flow took 4 min 22 s, and the three-engine flow 4 min 8 s
(66,011 cells, 52.58%, 77 groups: 60 lattice, 12 reach, 5 engine; det_clk WNS
+23.5 ps, hold 14.0 ps). The memory-input padding of the four-engine hold
repair ran its four rounds (30, 2, 2 and 1 inputs). The own spare check
(``make own-spares``) on the final layouts:

.. list-table::
   :header-rows: 1

   * - Item
     - Four engines
     - Three engines
   * - spare_reach_um (limit 21)
     - 20.74
     - 20.44
   * - spare_share_pct (limit 1.3 to 1.6)
     - 1.53
     - 1.52
   * - other spare items
     - 8 of 8 pass
     - 8 of 8 pass

Token port timing
-----------------

The token queue sits in the output stage at the east edge and the token
memory's pending registers in the LLR store by the memories, so their
handshake crosses the die. A script of the router's timer read the four-engine
final database with extracted wires at SS:

.. code-block:: text

   u_llr_store.token_write_pending_row[1]$_DFFE_PP_/D           292.92 (MET)
   u_llr_store.g_writer[0].u_writer_queue.c_allowed$_SDFF_PP0_/D 122.4 (MET)
   u_output_stage.u_token_queue.entry_count[76]$_DFFE_PP_/D      111.7 (MET)

These are the worst paths into the pending registers, out of them and into the
queue, against the flow's +53.4 ps for the block, so the handshake stays
combinational.

Fix
---

.. code-block:: text

   rerouted: 33 new nets, 66 nets with other wires or pins (58 with changed pins, 8 neighbours)
   rerouted: 99 nets rerouted or new

An earlier form of this record also quoted ``fix: bit 0 loads
u_output_stage._1574_ on u_output_stage._6107_/A2,A3`` here. That line came from
the fix trial on the netlist of 619ae48 after commit b3dc5ec, not from R36's
base: run R37 rebuilt R36's base byte for byte, and on it the next-state gate of
bit 0 takes the loaded value on one pin (``u_output_stage._6118_/B1``).

The fix took 33 spares of groups 53, 54, 63, 70 and 71. The farthest, an AOI21
of group 53, lies 57.6 um from its gate, and the others within 40.1 um. The
script's own timing through the fix gives at least +259.6 ps of setup at slow
(field 7) and +63.5 ps of hold at fast (field 1). The 99 nets lie one below the
bound of 100. The LEF from ``make metal-eco-views`` is byte for byte the
committed one, and the Liberty models and hand-off constraints are new. The
base DEF's checksum is 403f620b....

Not run
-------

No sign-off ran on R36, and neither did the own checks other than the spare
check.
