R25 Spare rule, second attempt at three engines
===============================================

Run R25 tries a new spare rule on the global placements of runs R23 (four
engines) and R24 (three engines), both from commit f4dc462, and lays out each
trial from the spare stage to the final database with the flow's own scripts
and thread count. The netlist from synthesis and the global placement of the
new commits are byte for byte those of R23, so the trials give the layouts
that a clean build makes. The own spare check judged each final layout.

Run R24 missed two items at three engines: a reach of 23.52 um, from eight
repair buffers at the top of the write-back pocket, and a share of 1.95%, since
the lattice followed the rows' area while the grade has 78% of the cells.

Cause of each miss
------------------

The repair steps after the spare stage place buffers anywhere in a placement
region's rows, and the stage covered only the cells that global placement had
set. The stage now also holds every row of each region within the 20 um aim,
by points every micron along every fourth row.

The share is bounded by area. Every logic cell needs a group within 20 um, and
the three-engine logic covers nearly the four-engine area. The spare stage
alone was tried in six ways on R24's global placement, with groups of 15 usable
cells, before any layout:

.. list-table::
   :header-rows: 1

   * - Spare stage variant
     - Groups at three engines
     - Share at 15 cells
   * - Lattice over the rows (R24)
     - 83
     - 1.95%
   * - Lattice points only where a cell is still beyond 20 um, region rows
       held, reach group at the best of the places near the farthest point
     - 72
     - 1.69%
   * - The same, with the engine slices' groups set before the reach step
     - 74
     - 1.74%
   * - The same, with the slices' groups on a fixed pattern before the lattice
     - 81
     - 1.90%
   * - The same, with groups that serve nothing of their own dropped
     - 72 (none dropped)
     - 1.69%
   * - The same, with a pitch of 19 um
     - 70
     - 1.64%

No variant reached 1.6% (68 groups), so the count of groups is set by the area
that the logic covers. The capacity for fixes follows the cells, so the
three-engine group holds 13 usable cells (three flops and no AOI22) in place of
15.

Trials
------

Trial 1 kept a lattice point only where a cell was still beyond 20 um. Its
final layouts failed the reach at both grades, on repair buffers at the edge
of the logic, where lattice points had been left out:

.. code-block:: text

   spare_check: farthest cell rebuffer9201 at (208.44, 53.59), 30.86 um from FIRM_g35 at (196.88, 72.90)
   OWN spare_reach_um 30.86 <=21 FAIL
   spare_check: farthest cell load_slew9867 at (199.58, 21.73), 26.92 um from FIRM_g20 at (191.16, 40.23)
   OWN spare_reach_um 26.92 <=21 FAIL

Trial 2 leaves out only a lattice point with no logic cell or region row within
40 um (twice the aim), 4 points at each grade. Both final layouts pass every
item of the spare check. The four-engine flow's hold repair, however, ended with
a sample memory input below the specification's 11 ps, after its second
padding round had rerouted 33 nets:

.. code-block:: text

   eco: 30 memory inputs padded in round 1
   eco: 8 memory inputs padded in round 2
   u_sample_buffer.u_group_a2/wd_in[29] (fakeram7_2048x39)  231.90  238.55    6.65 (MET)
   eco: worst hold slack in fast after the repair 6.7 ps

Trial 3 pads the memory inputs in rounds until a round pads nothing, at most
four. Both grades stopped after three rounds, with the worst hold at FF back
to 14.2 ps, at a register:

.. code-block:: text

   eco: 30 memory inputs padded in round 1       (three engines: 46)
   eco: 8 memory inputs padded in round 2        (three engines: 8)
   eco: 1 memory inputs padded in round 3        (three engines: 3)
   eco: 0 memory inputs padded in round 4        (three engines: 0)
   eco: worst hold slack in fast after the repair 14.2 ps

.. list-table:: Spare check on the final layouts
   :header-rows: 1

   * - Figure
     - R23, four engines
     - R25, four engines
     - R24, three engines
     - R25, three engines
   * - Groups (lattice, reach, engine)
     - 85 (69, 4, 12)
     - 85 (65, 8, 12)
     - 83 (60, 17, 6)
     - 77 (56, 13, 8)
   * - Usable cells in a group
     - 15
     - 15
     - 15
     - 13
   * - Share of the cells from synthesis
     - 1.56%
     - 1.56%
     - 1.95%
     - 1.57%
   * - Reach on the final layout (limit 21 um)
     - 20.71 um
     - 20.71 um
     - 23.52 um
     - 20.41 um
   * - Groups in wb_stage1
     - 9
     - 13
     - 11
     - 12
   * - Flow's worst hold at FF after its repair
     - 14.2 ps
     - 14.2 ps
     - 14.1 ps
     - 14.2 ps
   * - Flow's det_clk WNS at SS after its repair
     - +28.1 ps
     - +64.2 ps
     - +33.4 ps
     - +38.2 ps

The farthest cells of trial 3 are u_sample_buffer._08815_ at (160.49, 126.76),
20.71 um from FIRM_g60 (four engines), and u_sample_buffer._06816_ at (202.91,
265.81), 20.41 um from FIRM_g71 in the pocket (three engines). The four-engine
layout keeps R23's reach exactly, so its spare figures are no worse.

The spare check judges each grade by the group that make exports for it. Judged
with the four-engine group, the three-engine layout of trial 3 fails, as it
must:

.. code-block:: text

   spare_check: a group should hold 15 cells and 5 ties for 40 inputs
   OWN spare_cells_by_type 77 0 FAIL

Only the spare check ran on the trial layouts. The sign-off and the other own
checks run on the release builds (runs R27 and R28). The views and the picture
committed with release 3.2 were written from trial 3's four-engine layout.
