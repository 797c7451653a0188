R22 Second round of memory padding
==================================

Run R22 rebuilt run R20's layout in the main checkout from the hold stage on,
with the stage padding the memory inputs a second time (commit 7a72c76's
flow/eco.tcl). Everything before the hold stage was byte for byte R20's.

After the first round's buffers were placed and their nets routed again, the
stage extracts the routes once more and pads every memory input that is still
under the 18 ps aim at FF, in either mode.

.. code-block:: text

   eco: 54 memory inputs padded in round 1
   eco: 146 cells added, 614 nets to route again
   eco: 7 memory inputs padded in round 2
   eco: 7 cells added, 116 nets to route again
   eco: worst hold slack in fast after the repair 14.2 ps

The own hold and spare checks were run on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R22
   * - Worst memory input hold at FF (own check), func and shift
     - 10.3 ps (u_group_b0/wd_in[31])
     - 18.2 ps
   * - Worst register hold at FF (own check)
     - 14.2 ps
     - 14.2 ps
   * - Worst hold in the stage's own timing after the repair
     - 10.3 ps
     - 14.2 ps
   * - Setup at SS, det_clk, in the stage's own timing
     - +28.1 ps
     - +28.1 ps
   * - Spare reach on the final layout
     - 20.71 um
     - 20.71 um

The sign-off was not run on R22 itself. Its views and picture were committed,
and the release build, run R23, rebuilt the same layout from a clean clone.
