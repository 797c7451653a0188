R03 Buffered ports and memory clock buffers
===========================================

Run R03 repeated R02 with the fixes listed there. det_clk spread at global
route fell from 54 to 27.6 ps, hold cells fell from 4,210 to about 1,050
(0.76% of cell area), and setup held.

.. list-table::
   :header-rows: 1

   * - Stage
     - det_clk setup WNS (ps)
     - Hold WNS, FF (ps)
     - Cell area (um2)
   * - detailed placement
     - +92.9
     - n/a
     - n/a
   * - clock tree
     - +62.6
     - +14.1
     - 11,791
   * - global route
     - +47.5
     - +10.5
     - 11,802
   * - detailed route, extracted
     - +60.5
     - +9.0
     - 11,802

Trees after the clock tree stage at SS: det_clk 283.9 ps mean insertion with
13.1 ps spread, fab_clk 291.3 and 5.3 ps, adc_clk 228.8 and 4.3 ps, and the
det and fab means 7.4 ps apart.

The sign-off command's routing, slack and clocks checks then ran on the
final DEF (``--only slack,electrical,clocks,routing``). Routing, slack and
clocks passed: setup +71.9 ps and hold +26.8 ps at SS, hold +7.2 ps at FF in
both modes, 45.1 ps of clock skew, 33.7 ps of port skew and a clock-pin slew
of 34.4 ps at TT, with no router violation. Electrical failed on one net::

    slew/func/SS 2 pins over; worst u_adc_clock_mux._03_/A1 0.6654 ns (at most 0.32)

The adc_clk port buffer drives the long net to the clock mux at the west
edge alone. Not run in R03: the whole sign-off (DRC, LVS, power, IR drop,
gate-level simulation, equivalence of the final netlist).
