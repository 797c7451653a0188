R24 Three-engine grade with spares
==================================

Run R24 is ``make signoff NUM_ENGINES=3`` from a clean clone of commit
f4dc462, with build linked to an empty folder, 97 min 12 s beside the release
build of run R23. The spare stage placed the grade's groups from the same
scripts and settings, by query of its own rows and regions.

.. code-block:: text

   spares: 60 groups on the lattice
   spares: 77 groups with every logic cell within 20 um
   spares: 83 groups (60 lattice, 17 reach, 6 engine), 1660 cells with 415 ties, 232.3 um2, every logic cell within 19.91 um
   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OWN spare_reach_um 23.52 <=21 FAIL
   OWN spare_share_pct 1.95 1.3-1.6 FAIL
   own: 1 of 9 checks failed
   views: 0 checks of the views failed

The sign-off is open only on the grade's two throughput goals, as before
(24,704 cycles per sector, 1 of 4 sectors dropped). Setup at SS +44.9 ps, hold
at FF +12.9 ps, 84.17 mW at TT, 63,927 cells from synthesis. The own hold
margins at FF are 14.1 ps at registers, 67.3 ps at gate enables and 18.2 ps at
memory inputs, and starting utilization is 52.6% with the spares counted.

The own spare check fails on two items of the three-engine grade. Eight repair
buffers at the top of the write-back pocket, placed after the spare stage, lie
up to 23.52 um from a group, against 21 um. The 1,245 usable spares are 1.95%
of the grade's 63,927 cells, against the plan's 1.3 to 1.6% for the
four-engine grade, because the lattice follows the rows' area, which is close
to that of the four-engine outline, while the cells are fewer. The lattice
steps of the smaller outline also leave more cells beyond 20 um after global
placement, so the reach step adds 17 groups, against 4 at four engines. Both
items stand in signoff/pending. Nothing was changed to pass them.
