R27 Release 3.2
===============

Run R27 is ``make signoff`` from a clean clone of commit b3c7123, with build
linked to an empty folder, 110 min 57 s. The three-engine sign-off of run R28
ran beside it, and two DRC draws for its first 20 minutes, which were stopped
when the memory ran short (see R28).

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 8 s
   PASS  slack        36 of 36 items passed, 2947 s
   PASS  power        5 of 5 items passed, 3700 s
   PASS  clocks       16 of 16 items passed, 5338 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own: 0 of 9 checks failed
   views: 0 checks of the views failed

``signoff lock`` in the main checkout gives LOCK PASS. The netlist from
synthesis is byte for byte R23's (81,608 cells), and the LEF of make views is
byte for byte the committed views/itd.lef. The final DEF is not R23's: the
spare groups moved (run R25), and the final DEF is byte for byte that of run
R25's third trial, from which the committed views and picture were written.

Spares
------

.. code-block:: text

   spares: 65 groups on the lattice, 4 points in empty rows left out
   spares: 85 groups (65 lattice, 8 reach, 12 engine), 1700 cells with 425 ties, 237.9 um2
   spare_check: farthest cell u_sample_buffer._08815_ at (160.49, 126.76), 20.71 um from FIRM_g60 at (157.73, 108.81)
   OWN spare_reach_um 20.71 <=21 PASS
   OWN spare_share_pct 1.56 1.3-1.6 PASS

Worst paths
-----------

The worst setup path at SS (func) runs inside engine 1, from a backward
command register into a backward-branch metric:

.. code-block:: text

   Startpoint: g_engine[1].u_trellis_engine.backward_command[6]$_DFFE_PP_
   Endpoint: g_engine[1].u_trellis_engine.u_backward_branch.metrics[90]$_DFFE_PP_
                                           1.1373   data arrival time
                                -0.0446    1.2074   library setup time
                                           0.0701   slack (MET)

The worst hold path at FF is the same in both modes, from the sample buffer's
detect sequencer into the smoother's scan input:

.. code-block:: text

   Startpoint: u_sample_buffer.u_detect_sequencer.done_in$_SDFF_PP0_
   Endpoint: u_offset_smoother.launch_segment[4]$_DFFE_PP_ (SI)
                                           0.2012   data arrival time
                                 0.0064    0.1885   library hold time
                                           0.0127   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (release 3.1)
     - R27 (release 3.2)
   * - Setup at SS / TT / FF, func
     - +39.0 / +316.8 / +393.3 ps
     - +70.1 / +331.1 / +411.4 ps
   * - Hold at SS / TT / FF, func
     - +23.0 / +21.7 / +12.4 ps
     - +25.1 / +21.1 / +12.7 ps
   * - Shift setup at SS, hold at FF
     - +6.36 ns, +12.4 ps
     - +6.33 ns, +12.7 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2, 70.4, 18.2 ps
     - 14.2, 70.9, 18.1 ps
   * - Gating setup at SS, func / shift
     - +139.5 / +9,099.5 ps
     - +196.2 / +9,155.6 ps
   * - Insertion at SS: det, fab, adc, scan_clk
     - 303.9, 284.8, 268.5, 309.3 ps
     - 302.9, 273.7, 274.0, 308.2 ps
   * - Gated registers, smoother registers at SS
     - 295.0, 299.5 ps
     - 297.1, 290.0 ps
   * - Skew at SS: det, scan_clk
     - 32.3, 32.3 ps
     - 30.7, 38.2 ps
   * - det-fab gap at SS / FF
     - 0.2 / 8.8 ps
     - 12.4 / 1.9 ps
   * - Power at TT (clock, sequential, combinational, memories)
     - 93.02 mW (8.13, 16.70, 8.05, 60.13)
     - 93.47 mW (8.30, 16.81, 8.24, 60.12)
   * - Cell area, hold cells, SLVT
     - 14,366 um2, 0.6%, 0%
     - 14,417 um2, 0.6%, 0%
   * - IR drop on VDD
     - 0.73%
     - 0.76%
   * - Wire length, vias
     - 816,835 um, 923,749
     - 826,652 um, 936,852
   * - Starting utilization, spares counted
     - 52.45%
     - 52.45%

Release bars
------------

``signoff run signoff/itd.toml --release --out build/signoff/release`` ran on
R27's build after R27 and R28 had ended and after the CI run of R26, with only
the two DRC draws below beside it, 100 min 1 s:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS itd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

DRC draws
---------

Besides the default draw of the sign-off, ``signoff run signoff/itd.toml
--only drc --seed 11`` and ``--seed 12`` ran on R27's build (58 min each,
beside the release bars). Each read 180 of the die's 900 windows and found 0
judged violations. Of the 540 windows, 293 are distinct, counted by comparing
the window layouts that the deck read with the date records of each GDS left
out. The unjudged markers of the rules that stock blocks break too lie in 14
rules in all three draws (88,280, 88,640 and 89,471 markers), where R23's
seeded draws had 13; the sign-off does not judge them, and which rule is new
was not looked into.
