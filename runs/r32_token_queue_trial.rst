R32 Token queue layout and fix trial
====================================

Run R32 builds the layout of commit f22d13d, whose RTL has the token queue of
release 3.4, with ``make final gds`` in a clean clone (build linked to an empty
folder), and then runs the metal-only fix's stages (``make metal-eco``,
``make metal-eco-views``) on it as a trial. The three-engine flow ran in the
same clone. Nothing of R32 is signed off. It decided the changes of the fix
script and gave the base checksum and the hand-off views that commit 7a31919
holds, which the release build R33 rebuilt unchanged.

Layout
------

The flow ran from synthesis to GDS in 4 min 45 s at four engines. Synthesis gave
82,189 cells (R23 and R27: 81,608), the 581 more being the queue's 16 entries.
The floorplan's utilization is 52.27% of the core before the spares. The spare
stage placed 84 groups (R27: 85):

.. code-block:: text

   spares: 64 groups on the lattice, 5 points in empty rows left out
   spares: 84 groups (64 lattice, 8 reach, 12 engine), 1680 cells with 420 ties, 235.1 um2
   spares: every logic cell within 19.90 um and every region row within 19.68 um of a group

The flow's own timing on extracted wires after hold repair:

.. code-block:: text

   timing: det_clk  WNS 42.3 ps, TNS 0.0 ps, 0 failing endpoints
   timing: fab_clk  WNS 381.1 ps, TNS 0.0 ps, 0 failing endpoints
   timing: adc_clk  WNS 984.5 ps, TNS 0.0 ps, 0 failing endpoints
   eco: worst hold slack in fast after the repair 14.2 ps
   final: routed design passed its checks

The global router's last pass left no overflow (``GRT-9010: 270 gcell edges
exceed the adjusted capacity by 286 tracks; all have free tracks``), and the
detailed router no violation. The three-engine flow gave det_clk WNS 29.6 ps
and hold 14.2 ps in the same reports.

Fix script
----------

The first fix attempt on this base stopped at once:

.. code-block:: text

   Error: metal_fix.tcl, 81 fix: bit 1 of u_output_stage.u_port.beat_data has 0 pins that take the offered value

Hold repair had put a buffer (hold18226) between the next-state gate of
beat_data[1] and its D pin, which R27's layout did not have. With the script
stepping back over it, the second attempt stopped at bit 6, whose inverter of
the offered value takes slot_beat[6]'s QN through a repair buffer (net12677),
and the third at the replacement-beat flag, whose inverter hangs behind a load
buffer of front_pending's QN (load_slew11799). flow/metal_fix.tcl now follows
each net back over buffers to the cell ahead of them and looks for the flag's
inverter behind buffers too. The fourth attempt passed.

Fix
---

The fix takes 33 gates by the same three recipes as release 3.3 (field 0 by
recipe C, the odd fields by A and the other even fields by B), 32 of them from
groups 53, 62, 69 and 70 within 43.1 um of the gates that they drive and one
AOI21 of group 52 at 62.9 um (R29: 60.6 um). It changes the pins of 91 nets
(33 new, 17 tie nets, 41 others), and the incremental route moved 4
neighbours, one of them a clock leaf net (clknet_leaf_543__0376_):

.. code-block:: text

   rerouted: 33 new nets, 62 nets with other wires or pins (58 with changed pins, 4 neighbours)
   rerouted: 95 nets rerouted or new
   final: fill placed 0 cells
   final: fixed design passed its checks

The script's own timing through the fix, before sign-off:

.. list-table::
   :header-rows: 1

   * - Field
     - Setup at slow (ps)
     - Hold at fast (ps)
   * - 0
     - +459.1
     - +29.0
   * - 1
     - +441.3
     - +44.7
   * - 2
     - +357.8
     - +65.4
   * - 3
     - +329.7
     - +72.1
   * - 4
     - +409.4
     - +69.5
   * - 5
     - +241.0
     - +56.2
   * - 6
     - +285.8
     - +114.9
   * - 7
     - +237.9
     - +96.9

The views that ``make metal-eco-views`` wrote from the fix have the committed
LEF byte for byte, and new Liberty models and hand-off constraints, which
7a31919 commits. The base DEF's checksum is 8d21658b..., the fixed DEF's
8448f529....

Not run
-------

No sign-off ran on R32. A check of its slack (``--only slack,electrical,clocks``)
was started and stopped unfinished when the release build began.
