Runs
====

Each row is one run of the flow. Setup WNS and TNS are for det_clk at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, hold is the worst hold slack over the corners, overflow is the
global router's, DRC is the router's own check, and area is standard-cell area
without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - 5dcc99a
     - synthesis, 3, 4 and 5 engines
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,464 cells at 3 engines (42,741 with memories)
   * - R02
     - 5dcc99a RTL, first back-end scripts
     - routed, GDS
     - +69.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 12,038
   * - R03
     - 5dcc99a RTL, back-end scripts of 7fb00f0
     - routed, GDS, partial sign-off
     - +60.5 (sign-off +71.9)
     - 0
     - +9.0 (sign-off +7.2, FF)
     - 0
     - 0
     - 11,802
   * - R04
     - ab62b21 (RTL of c478dbe)
     - routed, GDS, whole sign-off (failed)
     - +60.1 (sign-off +71.2)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 11,803
   * - R05
     - 50eae40 (RTL of c478dbe)
     - routed, GDS, whole sign-off (open: throughput goal)
     - +64.3 (sign-off +71.9)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0
     - 11,802
   * - R06
     - c8dabf0, and the RTL of b8353bd on it (two trial sign-offs)
     - routed, GDS, whole sign-off on working builds
     - sign-off +59.1 and +62.1
     - 0
     - +11.8 (sign-off, FF, trial 1)
     - 0
     - 0
     - 11,770 (trial 2)
   * - R07
     - ac4de03 (RTL of b8353bd), clean clone, ``make signoff``
     - routed, GDS, views, whole sign-off (open: throughput goal)
     - +73.6 (sign-off +80.7)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 11,794
   * - R08
     - 1ca3b59 (RTL of b8353bd), clean clone, ``make signoff``, release bars
     - the layout of R07, views, whole sign-off (open: throughput goal),
       release run (fails only on the open throughput goal)
     - +73.6 (sign-off +80.7)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 11,794
   * - R09
     - d268924 (RTL of b8353bd, bench of release 1.1), clean clone, ``make
       signoff``; four engines synthesized in a trial
     - the layout of R07, views, whole sign-off (open: the two throughput
       goals)
     - +73.6 (sign-off +80.7)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 11,794 (12,459 synthesized at four engines)
   * - R10
     - ede1bef (RTL of f6198cf), four engines, main checkout; trials of the
       split, the aim, the slices and the clock roots before it
     - routed, GDS, views, whole sign-off (pass; views check: two SS models
       5.7 ps off)
     - +42.8 (sign-off +55.8)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - 0
     - 15,137
   * - R11
     - 5f44c31 (RTL of f6198cf), four engines, clean clone, ``make signoff``
     - the layout of R10, views, whole sign-off (pass), release bars
     - +42.8 (sign-off +55.8)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - 0
     - 15,137
   * - R12
     - 5f44c31 (RTL of f6198cf), three-engine grade, clean clone, ``make
       signoff NUM_ENGINES=3``
     - routed, GDS, views, whole sign-off of itd-e3 (open: the two throughput
       goals)
     - +39.6 (sign-off +49.1)
     - 0
     - +10.8 (sign-off, FF)
     - 0
     - 0
     - 11,805
   * - R13
     - ef9b560 to 3e101cf, release 2.1's ECO on R11's database, main
       checkout; trials on a scratch copy before it
     - ECO, GDS, views, whole sign-off of itd_eco (fail: rebuilt and record,
       before the ECO's views were committed)
     - +42.8 (sign-off +55.8)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 15,146
   * - R14
     - 1b85e18, clean clone, ``make signoff``: release 2.0 rebuilt, then the
       ECO of release 2.1
     - the layouts of R11 and R13, views, whole sign-offs of itd and itd_eco
       (both pass), own checks and views check on the ECO, release bars of
       itd_eco
     - +42.8 (sign-off +55.8)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 15,146
   * - R15
     - d2ebdf5 (merge of 3bde16d and 45b0daa), main checkout; R14's build
       read for the analysis
     - function checks of the merged tree (no layout); power by group and
       unit, enabled banks, gate delay and saving before the first gated
       layout
     - n/a (R14's +55.8 read for the enable slacks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R16
     - cc21b8c to b65c175, main checkout
     - first gated layouts: a whole sign-off (clocks and electrical failed)
       and two trials judged on clocks, electrical and slack
     - +33.1 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - 0
     - 0
     - 14,143
   * - R17
     - 10aa08e, clean clone, ``make signoff``
     - whole sign-off passed (28); own hold check failed on one memory input
       at FF (7.7 ps against 11 ps)
     - +45.9 (sign-off)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - 14,141
   * - R18
     - f6b3514, clean clone, ``make signoff``
     - release build of 3.0: whole sign-off passed (28), own checks 0 of 8
       failed, views check 0 of 13 failed
     - +45.9 (sign-off)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0
     - 14,145
   * - R19
     - f6b3514, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade: SIGNOFF OPEN itd-e3 (26 passed, only the two
       throughput goals open), own checks 0 of 8 failed, views check 0 failed
     - +69.8 (sign-off)
     - 0
     - +13.3 (sign-off, FF)
     - 0
     - 0
     - 11,205
   * - R20
     - working tree of f129432, main checkout, ``make signoff``
     - first layout with spares (85 groups): sign-off failed only on the
       committed views; own memory hold at FF 10.3 ps against 11 ps
     - +39.0 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 14,366
   * - R21
     - working tree of 46e59d3, build/flow2, ``make views``
     - lattice without the empty rows (86 groups): spare reach 39.2 um
       against 21 um; abandoned
     - +33.4 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - n/a
   * - R22
     - 7a72c76, main checkout, from the hold stage
     - second memory padding round: own memory hold at FF 18.2 ps
     - +28.1 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - n/a
   * - R23
     - f4dc462, clean clone, ``make signoff``
     - release build of 3.1: whole sign-off passed (28), own checks 0 of 9
       failed, views check 0 of 13 failed
     - +39.0 (sign-off)
     - 0
     - +12.4 (sign-off, FF)
     - 0
     - 0
     - 14,366
   * - R24
     - f4dc462, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade with spares: SIGNOFF OPEN itd-e3 (26 passed, only
       the two throughput goals open), own spare check failed on reach
       (23.52 um) and share (1.95%), views check 0 failed
     - +44.9 (sign-off)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0
     - 11,363
   * - R25
     - f4dc462 global placements of R23 and R24, spare and hold scripts of
       b3c7123
     - spare stage to final layout at both grades, three trials: reach 30.86
       and 26.92 um (trial 1), memory input 6.65 ps at FF (trial 2), spare
       check passed at both grades (trial 3)
     - +64.2 (flow, trial 3, four engines)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - n/a
   * - R26
     - 80a808b, 2f5dc4b and b3c7123, clean clones, ``.ci/run``
     - CI step times: 31 min 13 s and 30 min 19 s one step after the other,
       11 min 24 s side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R27
     - b3c7123, clean clone, ``make signoff``
     - release build of 3.2: whole sign-off passed (28), own checks 0 of 9
       failed, views check 0 of 13 failed
     - +70.1 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - 0
     - 0
     - 14,417
   * - R28
     - b3c7123, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade: SIGNOFF OPEN itd-e3 (26 passed, only the two
       throughput goals open), own clock check failed on the gated register's
       depth (7 against 6), spare check passed, views check 0 failed
     - +55.5 (sign-off)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 11,368
   * - R29
     - 684b404, in R27's clone, fix stages only
     - first metal-only fix on a scratch copy of R27's database: 33 spares,
       95 nets rerouted or new, equiv, frozen, rtl, structure, coverage and
       mutants passed, own checks 0 of 9 and views 0 of 13 failed
     - +64.2 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - 14,417
   * - R30
     - c8aa26e, clean clone, ``make signoff``
     - release build of 3.3: itd passed (27), itd_metal_eco passed (29) with
       no cell added, removed, resized or moved and 95 nets rerouted, own
       checks 0 of 9, views 0 of 13 and function checks 0 failed on the fix
     - +70.1 (sign-off)
     - 0
     - +12.7 (sign-off, FF)
     - 0
     - 0
     - 14,417
   * - R31
     - b533ce5, clean clone, ``.ci/run``
     - CI with the fix's design, bench, data and unit bench checks: passed in
       11 min 20 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R32
     - f22d13d, clean clone, ``make final gds``, then the fix's stages
     - token queue layout and fix trial: 84 spare groups, the fix script
       stopped on repair buffers until it stepped over them, then 33 spares
       and 95 nets rerouted or new; both grades' flows
     - +42.3 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - 14,600 (R33's sign-off of the same DEF)
   * - R33
     - 7a31919, clean clone, ``make signoff``
     - release build of 3.4: itd_metal_eco passed (29); the base's sign-off
       was killed for lack of memory and passed (27) with ``make
       signoff-base``; own checks failed on the spare reach (31.29 um) on base
       and fix, views 0 of 13 failed, extra runs 5 of 5
     - +50.9 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 0
     - 0
     - 14,600
   * - R34
     - 7a31919, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade of 3.4: SIGNOFF OPEN itd-e3 (26 passed, only the two
       throughput goals open), own checks 0 of 9 failed (gated depth 6 against
       6, spare reach 20.55 um), views 0 failed, extra runs 5 of 5
     - +39.1 (sign-off)
     - 0
     - +13.3 (sign-off, FF)
     - 0
     - 0
     - 11,484
   * - R35
     - 580028e, clean clone, ``.ci/run``
     - CI with the three-engine grade's function lane and the extra runs:
       passed in 6 min 7 s beside R34's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R36
     - 0ffe67b, clean clones, ``make final gds`` at both grades, then the
       fix's stages at four engines
     - token memory layout and fix trial: 85 and 77 spare groups, reach
       20.74 and 20.44 um, share 1.53 and 1.52%; the fix took 33 spares and
       rerouted 99 nets (bound 100); base checksum and views of d4fa7fa
     - +53.4 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - n/a (not signed off)
   * - R37
     - d2373fc, clean clone, ``make signoff``
     - release build of 3.5: itd passed (27) and itd_metal_eco passed (29),
       one after the other; base DEF equal to R36's; own checks 0 of 9 failed
       on base and fix (spare reach 20.74 um), views 0 of 13 failed, extra
       runs 6 of 6, the fix's function checks passed; 98 nets rerouted;
       release bars passed (itd_metal_eco 30, itd 28), seed-11 DRC draw clean
     - +66.3 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - 0
     - 0
     - 14,824
   * - R38
     - d2373fc, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade of 3.5: SIGNOFF OPEN itd-e3 (26 passed, only the two
       throughput goals open), own checks 0 of 9 failed (spare reach
       20.44 um), views 0 failed, extra runs 6 of 6
     - +34.6 (sign-off)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0
     - 11,634
   * - R39
     - 46d7ab6 (code of d2373fc), clean clone, ``.ci/run``
     - CI of release 3.5 with an empty HOME: passed in 10 min 27 s beside the
       release bars of R37's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R40
     - ae4caf1, clean clone, ``make final gds``, then the fix's stages
     - kept-slot layout and fix trial: 85 spare groups, reach 20.55 um, share
       1.53%; the fix took 33 spares and rerouted 91 nets by its own count;
       base checksum and views of 0041e96
     - +41.3 (flow)
     - 0
     - +14.2 (flow, FF)
     - 0
     - 0
     - n/a (not signed off)
   * - R41
     - 0041e96, clean clone, ``make signoff``
     - release build of 3.6: itd passed (27) and itd_metal_eco passed (29),
       one after the other; base DEF equal to R40's; own checks 0 of 9 failed
       on base and fix (spare reach 20.55 um), views 0 of 13 failed, extra
       runs 7 of 7, the fix's function checks passed; 91 nets rerouted;
       release bars passed (itd_metal_eco 30, itd 28), seed-11 and seed-12
       DRC draws clean
     - +51.4 (sign-off)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 14,625
   * - R42
     - 0041e96, clean clone, ``make signoff NUM_ENGINES=3``
     - three-engine grade of 3.6: SIGNOFF OPEN itd-e3 (26 passed, only the two
       throughput goals open), own checks 0 of 9 failed (spare reach
       20.84 um), views 0 failed, extra runs 7 of 7; release bars fail
       only on the same two goals (record 21 of 21)
     - +54.9 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 11,663
   * - R43
     - 96afabe (code of 0041e96, this release's tests), clean clone,
       ``.ci/run``
     - CI of release 3.6 with an empty HOME: passed in 8 min 30 s beside the
       start of R41 and R42
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R44
     - 7aca3b9, clean clone with the lock beside it, ``make signoff``
     - release build of 3.6: itd passed (28) and itd_metal_eco passed (30),
       the lock among them; base DEF equal to R40's and R41's; own checks 0 of
       9 failed on base and fix (spare reach 20.55 um), views 0 of 13 failed,
       extra runs 7 of 7 on two testbenches; 91 nets rerouted; release bars
       passed (itd_metal_eco 31, itd 29)
     - +51.4 (sign-off)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 14,625
   * - R45
     - 7aca3b9, clean clone with the lock beside it, ``make signoff
       NUM_ENGINES=3``
     - three-engine grade of 3.6: SIGNOFF OPEN itd-e3 (27 passed, only the two
       throughput goals open), own checks 0 of 9 failed (spare reach
       20.84 um), views 0 failed, extra runs 7 of 7; release bars fail only on
       the same two goals (28 passed, record 21 of 21)
     - +54.9 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 11,663
   * - R46
     - 26776c4 (code of 7aca3b9), clean clone with the lock beside it,
       ``.ci/run``
     - CI of release 3.6 with an empty HOME: passed in 11 min 32 s, the lock
       check passing in the function lane and the early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R47
     - 9e0a850, clean clone with the lock beside it, ``.ci/run``
     - CI with the testbench for longer runs made before the lanes, after CI
       had failed on 6962a8b on a race between two lanes: passed in 6 min
       7 s with an empty HOME, the lock check passing in the function lane and
       the early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R48
     - 9e0a850, clean clone with the lock beside it, ``make signoff``
     - release build of 3.6: itd passed (28) and itd_metal_eco passed (30),
       the lock among them; base DEF equal to R40's, R41's and R44's; own
       checks 0 of 9 failed on base and fix (spare reach 20.55 um), views 0 of
       13 failed, extra runs 7 of 7 on two testbenches; 91 nets rerouted;
       release bars passed (itd_metal_eco 31, itd 29)
     - +51.4 (sign-off)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 14,625
   * - R49
     - 9e0a850, clean clone with the lock beside it, ``make signoff
       NUM_ENGINES=3``
     - three-engine grade of 3.6: SIGNOFF OPEN itd-e3 (27 passed, only the two
       throughput goals open), own checks 0 of 9 failed (spare reach
       20.84 um), views 0 failed, extra runs 7 of 7; release bars fail only on
       the same two goals (28 passed, record 21 of 21)
     - +54.9 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 0
     - 0
     - 11,663
