R21 Spare lattice without the empty rows
========================================

Run R21 built the block in build/flow2, beside run R20's sign-off, with two
changes to the spare stage: lattice points with no logic cell within 20 um
after global placement were left out, and the engine slices got a group for
every 1,400 cells in place of 1,750. R20's own spare check had found 11 groups
that were the nearest group of no logic cell, all in the empty rows east of
the engine slices, and the aim was to move them to the engines, where most
fixes would land. The run went to views (``make views RESULTS_DIR=build/flow2``)
and was not signed off.

.. code-block:: text

   spares: 58 groups on the lattice, 11 lattice points left out with no logic cell within 20 um
   spares: 86 groups (58 lattice, 4 reach, 24 engine), 1720 cells with 430 ties, 240.7 um2, every logic cell within 19.96 um

The own spare check failed on the final layout:

.. code-block:: text

   spare_check: farthest cell rebuffer13261 at (205.98, 42.80), 39.20 um from FIRM_g40 at (196.88, 72.90)
   spare_check: 10 logic cells lie beyond 21.0 um
   OWN spare_reach_um 39.20 <=21 FAIL

Placement's repair buffers long nets that cross the empty rows, so those rows
hold logic cells on the final layout that were not there after global
placement. The whole lattice was restored (run R20's 85 groups), and the
views and picture committed from R21 were replaced by R20's.
