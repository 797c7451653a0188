R05 Whole sign-off with the unread inputs unbuffered
====================================================

Run R05 rebuilt the clock tree, routing, final and GDS stages from commit
50eae40, which gives unread inputs no port buffer (R04's failure), with
``make gds picture``, ran the whole sign-off with ``--record``, which wrote
runs/signoff.csv, and then ran the project's own checks with ``make
own-checks``. It is the RTL freeze's layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - det_clk setup WNS (ps)
     - fab_clk (ps)
     - adc_clk (ps)
   * - detailed placement (as R04)
     - +92.9
     - +452.2
     - +1070.6
   * - clock tree (828 hold cells)
     - +57.9
     - +407.7
     - +997.5
   * - global route (100 more hold cells, no overflow)
     - +51.5
     - +395.4
     - +1003.8
   * - detailed route, extracted
     - +64.3
     - +405.6
     - +1009.5

Sign-off
--------

``signoff run signoff/itd.toml --record`` took 28 minutes and passed 27
checks. Two items were left: the throughput goal, which is open, and the
pending row of the record, which the run itself made obsolete by writing
runs/signoff.csv; the row was then removed. Frozen, antenna, rebuilt, levels
and faults had nothing to judge. Excerpt of its summary::

    PASS  lock, size, structure, bench, design, crossings, coverage, equiv
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 5 of 53769 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  grid, power, macros, mutants, electrical, parasitics, corners
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 169 of the die's 841 windows; --seed draws others
            note: 76159 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions, clocks, constrained, sdc, routing
    OPEN  goals        0 of 1 items passed
            fail bench_sector_cycles: 26032 (at most 21000)
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row itd:record: remove the row
    figures: bench_sector_cycles=26032 synth_cells=71179 die_area_um2=82530 core_area_um2=81293
      cell_area_um2=11802 wire_length_um=7.2446e+05 power_mw=95.057 period_ns=1
      setup_slack_ns=0.071871 hold_slack_ns=0.003271 timed_endpoints=72308

Slack by mode and corner, from the slack check (ns; no path fails, so every
TNS is 0):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Worst hold path
   * - func
     - SS
     - +0.0719
     - +0.0256
     - scan_in[5] to a smoother ring flop
   * - func
     - TT
     - +0.3485
     - +0.0228
     - smoother est_value to ring flop (scan input)
   * - func
     - FF
     - +0.4643
     - +0.0033
     - sample buffer macro_data[25] to memory write data
   * - shift
     - SS
     - +6.5377
     - +0.0379
     - smoother est_value to ring flop (scan input)
   * - shift
     - TT
     - +6.6713
     - +0.0228
     - as func TT
   * - shift
     - FF
     - +6.7430
     - +0.0033
     - as func FF

Other figures of the same run: static IR drop 1.03% on VDD (7.19 mV) and
0.65% on VSS (4.56 mV), with the supplies ideal at the 13 M7 pin shapes of
each rail; 95.06 mW at TT on the workload run, 59.6 mW of it the memories'
stated power; 0 DRC violations judged (the deck ran on 169 of 841 windows),
0 router violations, 0 opens and shorts, no antenna rules in the kit; clock
pin slew 34.2 ps at TT; port skew at most 10.9 ps (fab_clk, SS).

Own checks
----------

``make own-checks`` on the same final database, all passed::

    OWN clock_skew_det_clk 18.2 80 PASS
    OWN clock_insertion_det_clk 284.8 350 PASS
    OWN clock_skew_fab_clk 13.5 80 PASS
    OWN clock_insertion_fab_clk 277.7 350 PASS
    OWN clock_skew_adc_clk 4.2 80 PASS
    OWN clock_insertion_adc_clk 284.5 350 PASS
    OWN clock_mean_gap_det_fab 2.0 40 PASS
    OWN clock_skew_scan_clk 34.2 80 PASS
    OWN clock_insertion_scan_clk 329.7 350 PASS
    OWN hold_cell_area_share 0.6 10 PASS
    OWN hold_tt_func 23.1 0 PASS
    OWN hold_tt_shift 21.7 0 PASS
    OWN reset_unknown_rtl 0 0 PASS
    OWN reset_unknown_netlist 0 0 PASS
    OWN scan_shift_broken_chains 0 0 PASS
    OWN slvt_cell_share 0.0 32 PASS
    OWN start_utilization 53.0 53.0+-0.5 PASS

``make signoff`` was then run as one command on the same build (commit
4d367ca, layout stages unchanged) and took 28 minutes: the command ended
``SIGNOFF OPEN itd (not signed off): 28 passed; open: goals``, its record
check passing against runs/signoff.csv, and the own checks reported
``own: 0 of 8 checks failed``.

Weaknesses left: hold at FF is +3.3 ps on a memory write-data input, the
thinnest margin of the block; scan_clk insertion is 329.7 ps against 350; the
DRC deck sampled 169 of 841 windows; IR drop assumes ideal supplies at the
pin shapes.
