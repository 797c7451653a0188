R20 First layout with spare cells
=================================

Run R20 is the first build with the spare stage, ``make signoff`` in the main
checkout on the working tree that became commits f129432 and cbc0396 (record
not written). It ran from synthesis, whose netlist is release 3.0's (81,608 cells, as run R18), to
GDS, views and picture. Its first attempt stopped at detailed placement, where
``check_placement`` found 1,520 spares off the site grid: the free stretches
of the rows were rounded from the 1 um edge clearance, not from the core's
edge. The stage now rounds every coordinate onto the site grid from the core's
edge, and the second attempt ran through.

The spare stage
---------------

.. code-block:: text

   spares: logic band 1.08 to 126.90 um, lattice steps 19.58 um across and 17.97 um up
   spares: 69 groups on the lattice
   spares: 73 groups with every logic cell within 20 um
   spares: region engine0 holds 9 groups for 15687 cells
   spares: 85 groups (69 lattice, 4 reach, 12 engine), 1700 cells with 425 ties, 237.9 um2, every logic cell within 19.96 um

The first trial of the stage put the lattice's lines at whole 20 um steps from
the core's middle. Cells along the band's lower edge and between the engine
slices then lay up to 21 um from a group, and the reach step added 41 groups
(110 in all). With the lines along the band's edges and the steps rounded
down to fit the band, the reach step adds 4, all in the pocket between the
memories.

The tree stage completed with the spares in the database, and its buffer for
an untreed register clock touched no spare (SP-1). The CI checks of the spare
stage passed: no unclocked register but the 340 spare flops, which the check
names and leaves out, the chains without the spare flops, and 52.45% starting
utilization with the spares counted. The CI equivalence chain passed with the
1,700 spares left out of its copy of the placed netlist.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 13 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 735 s
   PASS  slack        36 of 36 items passed, 1944 s
   PASS  power        5 of 5 items passed, 2342 s
   PASS  clocks       16 of 16 items passed, 3315 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL itd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Only the committed timing views and hand-off constraints differed from the new
build, as expected of a new layout; the LEF was byte for byte release 3.0's.
The equivalence, RTL, structure, crossings and gate-level checks passed with
the spares in the final netlist. Setup at SS was +39.0 ps, hold at FF +9.3 ps,
power 93.02 mW.

Own checks
----------

.. code-block:: text

   OWN spare_reach_um 20.71 <=21 PASS
   OWN start_utilization 52.4 <=53.5 PASS
   OWN hold_margin_memory_func_FF 10.3 11 FAIL
   own: 1 of 9 checks failed

Every item of the new spare check passed. One memory input,
u_sample_buffer.u_group_b0/wd_in[31], had 10.3 ps of hold at FF against the
specification's 11 ps, and six more lay under the 18 ps pad aim (12.3 to
18.0 ps). None of them had been padded: each was above the aim before the
hold stage routed its changes, and rerouting the padded nets around them
made them faster. The hold stage now pads the memory inputs a second time on
the extracted wires of its own routes (run R22).
