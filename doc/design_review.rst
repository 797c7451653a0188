========================
Tautog-ITD design review
========================

The plan of the detector was reviewed twice from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
fault below was shown with its failing case. The rows DR-1 to DR-9 come from the
first review and SR-1 to SR-6 from the second. The fixes are part of the
Tautog-ITD detector specification and the Tautog-ITD interface specification.
The runs and assertions named in the last column are those of the testbench and
the RTL, described in the Tautog-ITD verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The order rule of the LLR store named only iteration 2, but with one
       iteration it is iteration 1 that writes the store. After a switch from
       two iterations to one with llr_ready low for about 1,300 fab_clk
       cycles, the writers overwrote LLRs not yet read. With three engines at
       one iteration the reader (a window per 8 cycles) overtook the writers
       (three windows per 32 cycles) at window 3 and sent stale LLRs, and
       windows 1 to 3 could finish after window 0.
     - Order kept per window at all iteration and engine counts. The reader
       takes window k only once it is written, and a writer waits on window k
       until the previous sector's window k has been read.
     - one_iteration and iteration_switch at three engines, the
       ``llr_store`` assertions a_read_after_write and a_write_after_read
   * - DR-2
     - serious
     - The LLR port had no sector mark. det reset during output withdrew an
       offered beat and left the decoder about 2,000 beats into the next
       sector, which shifted all later sectors. llr_drop rose when a sector
       arrived, two sectors ahead of the beat stream, and the decoder could not tell which sector was missing.
     - llr_last on the last beat of each sector. A dropped or cut sector is
       sent in stream order as one beat with llr_drop and llr_last. Only fab
       reset clears the beat register, and an offered beat stays offered.
     - reset_det, backpressure, the handshake check in all runs, the
       ``beat_port`` assertion a_beat_held
   * - DR-3
     - serious
     - Sectors are framed by counting 9,216 ADC words. After adc or det reset
       alone in mid-sector the AFE goes on with the rest of that sector, so
       all later sectors were misframed, and a resync that waits for the next
       sector start could not repair it.
     - After either reset the ingest discards ADC words until a resync. The
       resync acts at once, and the next valid word that reaches det_clk
       begins a sector.
     - reset_adc, reset_det
   * - DR-4
     - serious
     - An engine of 7,500 cells cannot take a window per 32 cycles, because
       a window needs 96 ACS steps in three arrays and a 32-entry store of
       forward metrics in flops, about 11,500 cells. The block is then about
       58,500 cells at four engines and 47,000 at three, so the sizing rule
       picks three, which misses the 21,000-cycle goal with 24,876 cycles.
     - Engine re-estimated at 11,500 cells and the outline at about
       83,000 µm². The sizing rule stands. With three engines the throughput
       goal is listed as pending with its figure.
     - run R01 (about 17,500 cells per engine, NUM_ENGINES = 3), workload
       (``FIGURE sector_cycles`` 26,032, goal pending)
   * - DR-5
     - serious
     - RVT clock buffers give about 370 ps of insertion against the 350 ps
       limit. A tree of 52,000 ASAP7 cells measured about 300 ps in LVT, and
       RVT buffers are about 1.27 times slower, which also eats most of the
       40 ps allowed between the det_clk and fab_clk means.
     - Both trees from LVT clock buffers and inverters, with clock wires on M5
       and above. Flops stay RVT.
     - the clock tree script on each database after the tree, per domain and
       corner (not run yet)
   * - DR-6
     - minor
     - Windows 0 and 1151 read their outer warm-up from buffer words -3 to -1
       and 6,144 to 6,146, which wrap to the other end of the same sector, so
       the edge LLRs started from unrelated samples and model and RTL could
       differ there.
     - The outer warm-up of the two edge windows is skipped and the recursion
       starts from equal metrics, in the model and in the RTL.
     - workload with sector ends that differ strongly and the bit-exact
       comparison of windows 0 and 1151 in all runs, the ``trellis_engine``
       unit bench's edge windows
   * - DR-7
     - minor
     - The smoother turnaround of 40 cycles was shorter than its dependency,
       about 24 cycles for the last steps of the first pass and about 30 more
       for the estimates of the first round of iteration 2.
     - 60 cycles budgeted, and each window of iteration 2 starts on a
       handshake that its estimates are valid.
     - the ``sample_buffer`` unit bench's check of the estimates at each
       dispatch, the ``offset_smoother`` assertions, workload
   * - DR-8
     - minor
     - The rule that nets over 150 µm get one more stage would give the 255 µm
       write-back segment a third stage, against the fixed two cycles.
     - The write-back bus is exempt, and its middle segment has the whole
       2 ns period.
     - the latency check of wb_out in all runs, the segment's slack in the
       run records (after routing)
   * - DR-9
     - minor
     - Three engines were given as about 1.3 GS/s, but 24,876 cycles per
       sector is about 1.48 GS/s.
     - Figure corrected.
     - none needed
   * - SR-1
     - serious
     - The configuration was taken when detection of a sector started. A
       command taken after a sector's first ADC word but before its detection
       applied the new taps, spacing or iteration count to samples recorded
       under the old ones.
     - The three registers are captured when the sector's first ADC word
       reaches det_clk and are kept with its sample group. Fixed in the design
       as built.
     - config_midstream, iteration_switch, reset_adc, reset_fab
   * - SR-2
     - serious
     - Nothing bounded adc_valid around a resync. A word sent before the
       command but still in the input registers or the FIFO could reach the
       framing after the resync and begin the new sector one word early.
     - adc_valid must be low for a quiet window before and after the fab_clk
       edge that takes the resync, derived from the worst latencies of the
       command path and the ADC path. The design needs about a quarter of the
       specified window. Fixed in the design as built.
     - resync_limits at both limits
   * - SR-3
     - serious
     - Resets were asserted asynchronously. The det_clk and fab_clk crossings
       are timed paths without synchronizers, so a reset that clears a
       launching flop between clock edges violates setup or hold at the
       capturing flop of the other domain.
     - Each reset is synchronized in its domain for assertion and release, and
       all other flops use a synchronous reset. Crossing signals then change
       only on clock edges. Fixed in the design as built.
     - reset_adc, reset_det, reset_fab, the ingest unit bench with
       synchronizers that resolve late, the four-state reset simulation, the
       sign-off crossing and timing checks
   * - SR-4
     - serious
     - With iteration 2 in reverse order the store's first window is written
       last. The output stage cannot start a sector until its iteration 2
       ends, and the next sector's iteration 2 waits for the whole sector to
       be read. At 60% acceptance a sector takes 15,360 + 9,326 = 24,686
       cycles against one arriving every 21,065, so sectors are lost unless
       the decoder takes 79% of the beats.
     - With two iterations, iteration 1 and the smoother's first pass run from
       the last window to the first and iteration 2 runs in sector order. One
       iteration stays in sector order. The decoder then needs 44% at line
       rate. Fixed in the design as built.
     - backpressure (60% acceptance), iteration_switch, workload
   * - SR-5
     - serious
     - fab reset during LLR output withdrew the beat on offer and left a short
       sector that was not marked as dropped, so the decoder took a damaged
       sector for a whole one.
     - After fab reset the rest of any sector whose last beat had not been
       taken is discarded, and the sector is closed by one drop beat. Fixed in
       the design as built.
     - reset_fab, token_queue
   * - SR-6
     - serious
     - Sectors lost in det reset gave no drop beat, so the decoder's numbering
       slipped by an unknown count.
     - Each resync puts a marker beat (llr_drop and llr_last with data 1) into
       the stream in order, and the decoder restarts its numbering there. The
       interface specification states which unsent sectors det reset
       discards. Fixed in the design as built.
     - reset_det, resync_limits

Two points of the first review did not change the plan. Fixing NUM_ENGINES at
four from the cycle budget was not taken, because the requirements make the
engine count the sizing parameter, set from the first cell count, and accept
three. The minimum of 20 ps on wb_out is taken as written, as an output delay
with a minimum of 20 ps.
