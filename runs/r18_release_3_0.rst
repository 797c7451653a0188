R18 Release 3.0
===============

Run R18 is the release build of 3.0: ``make signoff`` from a clean clone of
commit f6b3514, with build linked to an empty folder, 73 min 50 s (the
three-engine sign-off of run R19 ran beside it from its tenth minute). It
rebuilds the block from synthesis to GDS, views and picture, signs it off with
``--record``, and runs the project's own checks and the views check.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1884 s
   PASS  power        5 of 5 items passed, 1892 s
   PASS  clocks       16 of 16 items passed, 3473 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own: 0 of 8 checks failed
   views: 0 checks of the views failed

The lock item is N/A in a clone, because no locked limits lie beside it.
``signoff lock`` in the main checkout passes (0 of 91 locked files missing or
changed). The LEF of make views is byte for byte release 2.1's views/itd.lef.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 2.1)
     - R18 (release 3.0)
   * - Power at TT, workload run
     - 107.59 mW
     - 92.80 mW (goal at most 97.0)
   * - Clock network / sequential / combinational / memories
     - 10.33 / 27.50 / 9.61 / 60.15 mW
     - 7.97 / 16.72 / 7.99 / 60.12 mW
   * - Setup at SS, gating checks included
     - +55.8 ps
     - +45.9 ps
   * - Hold at FF, sign-off
     - +11.4 ps
     - +12.6 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2 ps, none, 12.5 ps
     - 14.0, 71.5, 14.8 ps
   * - Gating setup at SS, func and shift
     - none
     - +126.9 and +9,086.9 ps
   * - Insertion at SS: det, fab, adc, scan_clk
     - 319.2, 295.0, 276.9, 324.4 ps
     - 305.9, 284.0, 271.6, 312.4 ps
   * - Gated registers and the smoother's registers, insertion at SS
     - none
     - 301.0 and 302.1 ps (det_clk)
   * - Skew at SS: det, scan_clk; det-fab gap at SS and FF
     - 36.6, 36.6 ps; 0.5 and 6.6 ps
     - 30.7, 38.6 ps; 8.2 and 1.6 ps
   * - Clock cells from the root mux, gated and ungated register
     - 
     - 6 and 6 (the gate stands where the leaf buffer stands)
   * - Standard-cell area
     - 15,146 um2
     - 14,145 um2
   * - Hold and delay cells
     - 0.5%
     - 0.6%
   * - Utilization of the unchanged core at the floorplan
     - 53.1%
     - 52.2%
   * - Static IR drop
     - VDD 1.09%, VSS 0.95%
     - VDD 0.64%, VSS 0.65%
   * - Views check, largest model difference
     - 0 of 13 failed, 0.88 ps
     - 0 of 13 failed, 0.59 ps

The saving of 14.8 mW is 1.1 mW more than the 13.7 mW estimate of run R15,
which left out the removed load-enable muxes; the combinational group fell by
1.6 mW. The scan shift simulation flushed every chain of the final netlist with
no gate closed, and the four-state reset check found no control output and no
gate enable unknown after each domain's reset.

Banks left without gates
------------------------

Synthesis left some of the banks that the bank table of run R15 had selected
without a gate, and they stay flops with load-enable muxes. R18's own synthesis
log is not kept. The causes below were read from the synthesis log of run R20,
which rebuilt release 3.0's netlist on 2026-12-23 from the same RTL, synthesis
script and settings, with the same 81,608 standard cells. The log gives one
cause for each module, not for each bank. The banks were matched to it through
the list of registers that synthesis writes beside the netlist, in which each
bit below has no gate. The log lines and one register line of each bank stand
in tools/logs/r18_ungated_banks.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Bank
     - Flops
     - Cause in the synthesis log
   * - Window fetch buffers (``u_window_fetch.u_*_stream.buffer_data`` and
       ``buffer_layout``)
     - 344 an engine
     - enable judged too late for the gate's setup in synthesis's estimate,
       or not timed. The log counts both causes in one figure, 454 bits an
       engine with the command queue.
   * - Command queue (``queue``)
     - 110 an engine
     - as the window fetch buffers
   * - ADC FIFO storage (``u_ingest/u_adc_fifo.storage``)
     - 384
     - no enable taken for a gate anywhere in the top's own build, which
       holds every unit but the engines. The log gives no further reason.
   * - Detect sequencer's ``win_cmd``
     - 224
     - as the ADC FIFO storage
   * - LLR writer queues (``u_writer_queue.a_*``, ``b_*`` and ``c_*``)
     - 724
     - as the ADC FIFO storage
   * - Beat FIFO storage (``u_output_stage/u_beat_fifo.storage``)
     - 252
     - as the ADC FIFO storage

The constraints make no timing exception on the enable paths of these banks.
Their exceptions cover the reset inputs, the synchronizers' first stages and
the paths from the ADC FIFO storage into det_clk, which start at the storage
and do not reach its write enable. Which of the two engine causes holds for
which bank was not found, and nothing in synthesis was changed to find it.

Not run
-------

The release bars (``signoff run ... --release``) were not run on this build:
two whole sign-offs do not fit in memory beside each other, and the time left
went to the three-engine grade.

DRC draws
---------

Besides the default draw of the sign-off, ``signoff run signoff/itd.toml
--only drc --seed 11`` and ``--seed 12`` ran on R18's build (27 min each,
beside the CI run of commit 4fcb104). Each read 180 of the die's 900 windows
and found 0 judged violations. Of the 540 windows, 293 are distinct, counted
by comparing the window layouts that the deck read with their date stamps left
out; the other 607 windows were not read.

Three-engine grade (R19)
------------------------

``make signoff NUM_ENGINES=3`` from a clean clone of f6b3514, 65 min 32 s
beside R18, with the same gating settings (486 gates):

.. code-block:: text

   SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own: 0 of 8 checks failed
   views: 0 checks of the views failed

Open are only its two throughput goals, 24,704 cycles per sector and 1 of 4
sectors dropped, as listed in signoff/pending. Setup +69.8 ps at SS, hold
+13.3 ps at FF, 84.50 mW at TT, 63,927 synthesized cells.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 79541cf with an empty HOME, on an
otherwise idle machine, passed in 11 min 36 s, within the 20-minute aim. Two
earlier runs beside other work took 16 min 16 s (ceb45e3, beside R18's
layout) and 24 min 1 s (4fcb104, beside two DRC draws). A first idle attempt
stopped on a full disk: one parser mutant's bench could not be built, and the
mutant script counted that as its own error, not as a catch. Old build folders
were removed and the run repeated.
