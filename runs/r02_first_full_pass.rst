R02 First pass to GDS
=====================

Run R02 took the three-engine RTL of commit 5dcc99a from synthesis through
the clock tree, routing and the GDS merge with the first version of the
back-end scripts. It showed that the block closes setup with margin and
found three faults of the clock and port structure.

.. list-table::
   :header-rows: 1

   * - Stage
     - det_clk setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - +45.2
     - n/a
     - 44,977 um2 with memories
   * - clock tree
     - +68.4
     - +12.3 (FF)
     - det 264.9 ps mean insertion, 48.2 ps spread
   * - global route
     - +63.9
     - +17.8 (FF)
     - no overflow
   * - detailed route, extracted
     - +69.3
     - +12.4 (FF)
     - no router violations, no antenna violations

The sign-off command's slack check passed at every corner in both modes, and
its electrical check failed on port buffers::

    electrical FAIL port_buffers (199 ports meet logic without a buffer)

The memories' clock pins hung directly on leaf nets of the register tree, so
each leaf that fed a memory pin arrived late and det_clk spread to 54 ps at
global route. Hold repair at global route added 2,921 cells (3.1% of cell
area) because it fixed paths that were not failing. The fixes that followed,
all in run R03: a buffer at every port, an own clock buffer for each memory
beside the nearest leaf fed from the leaf's input net, and hold repair of the
missed paths only, with a 15 ps margin.

The project's own checks on the R02 layout gave 53.5, 5.5 and 2.4 ps of skew
for det_clk, fab_clk and adc_clk, 301.2, 259.3 and 196.3 ps of insertion, a
det/fab mean gap of 1.3 ps, TT hold of +19.2 ps (func) and +23.9 ps (shift),
3.0% hold-cell area, no SLVT cells, 52.99% starting utilization, every scan
chain flushed and no control output unknown after reset. scan_clk in shift
spread over 91.9 ps, against 80 ps, because it reaches the three trees
through their root muxes and is balanced only within each tree.
