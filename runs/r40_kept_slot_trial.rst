R40 Kept-slot layout and fix trial
==================================

Run R40 lays out commit ae4caf1, whose token queue keeps the packed word's last
slot for a sector while the ring is full, with ``make final gds`` in a clean
clone with build linked to an empty folder (230 s). It then wrote the base's
checksum into the clone's eco/base_def.sha256 and ran the metal-only fix's
stages with ``make metal-eco metal-eco-views-update`` (119 s) and the own
spare check with ``make own-spares``. Nothing of R40 is signed off. It gave the
base checksum and the hand-off views that commit 0041e96 holds.

Commit eef6464 adds the assertion a_write_taken to the queue after R40 began.
Synthesis of eef6464 in a scratch clone gave a netlist byte for byte that of
R40 (both 83,095 cells), so the layout, the checksum and the views are those of
eef6464 as well; the release build, run R41, checks the checksum again.

Layout
------

.. code-block:: text

   Note: [FLOW-040] 83095 cells, 22574 of them registers, area 44888.7; the clock of 1000 ps is met with 35 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   floorplan: utilization 52.41% of the core
   spares: 85 groups (69 lattice, 8 reach, 8 engine), 1700 cells with 425 ties, 237.9 um2
   spares: every logic cell within 19.93 um and every region row within 19.68 um of a group
   timing: det_clk  WNS 41.3 ps, TNS 0.0 ps, 0 failing endpoints
   eco: worst hold slack in fast after the repair 14.2 ps
   final: routed design passed its checks

det_clk's WNS is that of the timing on extracted wires after detailed
routing, where release 3.5's trial R36 had +53.4 ps. The hold repair on the
routed design padded 27, 7, 1 and 0 memory inputs in its four rounds. The own
spare check on the base:

.. code-block:: text

   spare_check: farthest cell u_sample_buffer._05769_ at (160.33, 126.76), 20.55 um from FIRM_g60 at (157.73, 108.81)
   OWN spare_reach_um 20.55 <=21 PASS
   OWN spare_share_pct 1.53 1.3-1.6 PASS

Fix
---

.. code-block:: text

   eco: build/flow/6_final.def sha256 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758, planned base 1d4a92fc2b54b902fac647993e8bf10523bdfca1d78b4e7e5bb7bacaa2d20758
   fix: field 7 takes recipe A, its farthest gate 62.7 um from the register's gate
   fix: 91 nets changed their pins
   rerouted: 91 nets rerouted or new
   fix: field 7 max slack at slow through the fix 209.0 ps
   fix: field 0 min slack at fast through the fix 63.3 ps

The fix took 33 spares: eight each of groups 55, 63, 70 and 71, and one AOI21
of group 54, the farthest gate, 62.7 um from the register's gate. Fields 0 to 6
have their farthest gate within 40.5 um. Each next-state gate takes the loaded
value on one pin. The LEF that the fix's views wrote is byte for byte the
committed one; the twelve Liberty models and hand-off constraints are new and
are committed.

The register stays beat_data in the port, as in every release since 3.3; the
base's sign-off of the release build gives the slacks that choose it.
