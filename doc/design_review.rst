========================
Tautog-ITD design review
========================

The detector ``itd`` is planned in the Tautog-ITD detector specification and
the Tautog-ITD interface specification. That plan was reviewed twice from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Each fault below was shown with its failing case, and
its fix is part of those two specifications. The runs and assertions named in
the last column are those of the testbench and the RTL, described in the
Tautog-ITD verification plan.

The rows DR-1 to DR-9 come from the first review and SR-1 to SR-6 from the
second. The rows CR-1 to CR-8 come from the closure review of the whole
sign-off R05, which read the sign-off reports, the documents and the layout
against the requirements. TR-1 comes from a review of the throughput figure of
release 1.0 against the requirements. FE-1 to FE-4 come from the review of the
four-engine grade of release 2.0, which read the requirements, the plan of that
change and the built design. FE-4 is the one point that review could not judge
without a four-engine clock tree.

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
     - run R01 (about 17,500 cells per engine, NUM_ENGINES = 3),
       detector_period (``FIGURE sector_cycles`` 24,704 in run R09) and
       workload (``FIGURE dropped_sectors`` 1 in run R09), both goals
       pending
   * - DR-5
     - serious
     - RVT clock buffers give about 370 ps of insertion against the 350 ps
       limit. A tree of 52,000 ASAP7 cells measured about 300 ps in LVT, and
       RVT buffers are about 1.27 times slower, which also eats most of the
       40 ps allowed between the det_clk and fab_clk means.
     - Both trees from LVT clock buffers and inverters, with clock wires on M5
       and above. Flops stay RVT.
     - the own clock check on the final database, per domain, at SS in run
       R05 and at SS and FF in run R07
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
   * - CR-1
     - serious
     - cmd_ready followed det reset through one fab_clk register, so the
       block could take a command at the fab_clk edge after det reset had
       taken effect in the det_clk logic. A resync taken there was lost with
       no marker, and the interface specification listed this as a
       limitation with a workaround.
     - det reset reaches the det_clk logic through a fab_clk register
       (``det_reset_align``), and cmd_ready comes from a copy of that
       register, so cmd_ready is 0 at every fab_clk edge at which the det_clk
       logic is in reset. A resync taken as det reset starts is kept and acts
       when it ends. The limitation and its workaround are removed.
     - reset_overlap (det_rst_n falling 0.3 ns and 1.3 ns after a fab_clk
       edge, that is at each of the two det_clk phases, with a resync and a
       configuration command on offer in both orders), reset_det (access in
       the first cycle after det reset)
   * - CR-2
     - serious
     - Overlapping det and fab resets in traffic were an open item: a sector
       open at the port was not closed, and a close beat could be lost, which
       is what a chip's soft reset of the whole block does.
     - The outcome at the ports is specified for det first, fab first and
       both together, with release in either order: an open sector ends with
       its drop beat or with the marker of the next resync, no data beat of it
       follows the resets, and numbering restarts at a marker. The design as
       built met it, and no RTL change was needed beyond CR-1.
     - reset_overlap (det first, fab first, together, each in mid-traffic with
       llr_ready random and followed by a command and an ADC word in the first
       cycle after the last release)
   * - CR-3
     - serious
     - Sign-off read +3.3 ps of hold at FF on a sample buffer memory's
       write-data input in both modes, though the flow repaired hold with a
       15 ps margin. The flow's repair after global routing timed the long
       net into that pin on estimated wires, about 8 ps slower at FF than its
       extracted wire, so the margin shrank after detailed routing.
     - A second hold repair on the extracted routes pads every endpoint to
       14 ps before fill. The specification, section Hold margin, derives
       6 ps at registers (flat chip timing 4 to 6 ps worse than the block
       alone) and 11 ps at memory inputs (10% of the typical-only 50 ps hold
       on top).
     - the own hold check's register and memory margins at SS, TT and FF in
       both modes, and the sign-off slack check, in run R07
   * - CR-4
     - serious
     - The sign-off equivalence check of RTL and netlist was not a full
       proof: 5 of 53,769 compare points rested on 20,000 random cycles,
       those of the engines' window split, a product with 683.
     - The engine derives a window's base word and phase by a registered
       long division instead of the reciprocal product.
     - the sign-off rtl check, a full proof in run R07; the
       ``trellis_engine`` unit bench
   * - CR-5
     - minor
     - Four mutants survived the sign-off mutant check (26 of 30 caught), and
       the verification plan gave neither a test nor a reason for them.
     - A check in a unit bench for each of mutants 18, 20, 26 and 95, each
       seen to fail on the mutated RTL. Mutant 8 is shown to be equivalent
       in the verification plan, section Mutants and coverage.
     - the ``detect_release``, ``trellis_engine`` and ``output_stage`` unit
       benches; sign-off still counts 26 of 30, since it runs the top-level
       bench only
   * - CR-6
     - minor
     - ``FIGURE sector_cycles`` measured latency from a sector's last ADC
       word to its llr_last, not the sustained period that the goal sets, and
       the pending row mixed two figures.
     - The figure is the mean interval between successive llr_last beats of
       detected sectors with the pipeline full, sectors back to back and
       llr_ready high. The busy period and the latency are printed apart.
     - workload: 31,600 sustained, 24,704 busy, 26,032 latency, in run R07's
       bench check; the figures were split again in release 1.1 (TR-1)
   * - CR-7
     - minor
     - The det_clk and fab_clk trees were judged at SS only, though the
       requirements single out the 2:1 crossings' trees drifting apart at FF.
     - The own clock check measures skew, insertion delay and the det-fab
       gap at SS and at FF under the same bounds, and was seen to fail on a
       case with an FF skew over the limit.
     - the own clock check in run R07
   * - CR-8
     - minor
     - The verification plan said that gate-level simulation was in progress
       and that the clock tree and routing had not run, and DR-5 said "not run
       yet".
     - The specification, interface specification, verification plan,
       integration notes and design review give the state of run R07, naming
       the run behind each figure.
     - none needed
   * - TR-1
     - serious
     - ``FIGURE sector_cycles`` of release 1.0 was the mean llr_last period of
       the workload run, which offers sectors back to back at line rate. A
       sector then takes 9,216 x 2.2857 = 21,065 det_clk cycles to arrive, so
       the figure could never go below 21,065, above the goal of 21,000. A
       detector that kept up with the requirement would have failed, and a
       faster one could not be told from one that only just kept up.
     - Each part of the requirement gets its own figure. The detector period
       run offers sectors at 1.1 det_clk cycles per word and takes
       sector_cycles only over intervals in which the next sector was already
       whole, so each interval is the detector's own. The workload run stays
       at line rate and counts the sectors it drops as dropped_sectors, the
       figure of the new goal bench_dropped_sectors.
     - detector_period: 24,704 at three engines, 18,608 at four and 15,207 at
       five in trial builds; workload: 1 of 4 dropped at three engines and
       none at four or five; both seen to respond to llr_ready held low and
       to too few intervals (verification plan, section Results)
   * - FE-1
     - serious
     - The plan put the fourth engine east of the pass-through corridor. The
       sample grant is combinational from the six per-memory arbiters through
       rd_ready into the engine's window_fetch, which loads its word register
       in the same cycle. East of the corridor that engine sits about 197 um
       from group A's first channel, against about 98 um for engine 2, some
       100 to 150 ps more wire, while the worst setup path at three engines
       (+80.7 ps at SS) already ends in an engine. A registered grant would
       make the request-to-grant loop three cycles, at most 0.333 words per
       cycle against the 0.396 that an engine needs (about 22,064 cycles per
       sector).
     - All four engines stand west of the corridor, in order below the sample
       groups.
     - Run R10: worst fetch-grant path at SS on the routed layout +127.3,
       +125.0, +150.4 and +156.0 ps for engines 0 to 3; detector_period at
       four engines 18,608 cycles (R11)
   * - FE-2
     - serious
     - The floorplan script sized each engine slice as the larger of an
       area-derived width and the band's width over the engine count. At four
       engines that would have run the slices past the write-back stages with
       no check, and the three-engine slice (49 um, already stretched)
       overstated what four need.
     - Slices sized on each engine's area after scan replacement at 0.65
       density. The floorplan stops if the slices pass the corridor or any
       region overlaps another region or a memory, and the CI floorplan check
       fails on the same faults in the placed DEF.
     - The CI floorplan check, seen failing on
       tests/cases/own_checks/regions_overlap.def; density 66.8 to 67.9% in
       the slices and no global-route overflow in them (run R10)
   * - FE-3
     - minor
     - Cell counts were quoted with and without the ten memories, so 71,440 at
       three engines was compared with 91,132 at four.
     - Standard cells are quoted without the memories throughout: 71,440 and
       91,122 in release 1.1's synthesis, 71,766 and 92,072 in release 2.0's.
     - none needed
   * - FE-4
     - not judged
     - scan_clk insertion at SS (334.3 ps at three engines against 350 ps)
       could not be judged without a four-engine clock tree.
     - Measured on the first four-engine tree: 374.4 ps, because scan_clk
       reached the adc_clk root mux over 126 um of wire. scan_clk now enters
       beside det_clk, the adc_clk mux stands beside the det_clk mux, and its
       scan_clk input is matched to det_clk in shift.
     - Own clock check of runs R10 and R11: scan_clk 324.4 ps at SS, skew
       37.4 ps

Two points of the first review did not change the plan. Fixing NUM_ENGINES at
four from the cycle budget was not taken, because the requirements make the
engine count the sizing parameter, set from the first cell count, and accept
three. The minimum of 20 ps on wb_out is taken as written, as an output delay
with a minimum of 20 ps.

Registered command port
=======================

The plan of release 2.1, which adds a port register to the command inputs as a
functional ECO on the routed database of release 2.0 (run R11), was reviewed
before the change. Rows EC-1 to EC-9 come from that review, and EC-10 was
found later. The ECO is signed off as the variant itd_eco
(signoff/itd_eco.toml).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - serious
     - det_rst_n falls after fab_clk edge F0, the port takes a resync at F2,
       and det_rst rises at F2. In release 2.0 ``resync_kept`` takes it at F2,
       the onset. With the port register the resync reaches the decode at F3,
       when det_rst is already 1, so ``resync_toggle`` does not take it and
       ``resync_kept`` stays 0. No marker follows the reset, and the ingest
       discards until another resync. ``resync_before`` would also hold the
       command taken at F0, before the fall, and give it again after the
       reset.
     - The port takes commands at the same edges, so the kept edges do not
       move. The onset is registered once more (``det_onset_late``), the
       port register's resync sets ``resync_kept`` at the onset and joins it
       at the edge after, and ``resync_before`` is no longer used.
     - the locked top-level testbench unchanged on the patched RTL (12 of 12
       runs passed), new top-level runs with a resync at each fab_clk edge
       from two before to two after det_rst_n falls and rises, and the
       ``command_parser`` unit bench with both synchronizer outcomes
   * - EC-2
     - serious
     - Release 2.0's sign-off reads +10.6 ps of hold at FF on the write data
       of ``u_group_a0``, 0.4 ps under the 11 ps margin of memory inputs and
       about 250 µm from the parser. A hold repair kept to the patch's
       endpoints leaves it short of the ECO's target, and the flow's repair
       over the whole block adds cells outside the ECO's goals.
     - Every memory input under 11 ps in the sign-off timing of run R11 is
       listed before the first ECO run, repaired on the sign-off's own
       parasitics and counted in the goals.
     - the ECO's sign-off hold report at FF, with every memory input at or
       above 11 ps, and the own hold check on the ECO's layout
   * - EC-3
     - serious
     - Goals on cells_added and nets_rerouted taken from the synthesized patch
       alone leave out the clock, scan and scan-enable nets that the new
       flops join, their hold buffers, the flow's hold repair over the whole
       block (HOLD_ECO_MARGIN of 14 ps) and the neighbouring nets that the
       router moves or must route again. The goals then fail at the first
       sign-off run, and they may not be raised after it.
     - Bounds from a written count of all of these, with an allowance for the
       moved neighbours measured by a trial route on a scratch copy, set
       before the first sign-off run. Hold is repaired only at the patch's
       endpoints and the memory inputs of EC-2. The changed nets are routed
       with every other net held wherever that works.
     - the frozen check's figures against the ECO's own goals in
       signoff/itd_eco.toml, set from the written count in the run record
   * - EC-4
     - serious
     - In run R11 each used command input reaches the logic through a
       dont-touch input buffer, and cmd_ready leaves through an output
       buffer. A cone copied by register name puts flop pins on the port
       nets, the sweep then removes the dead input buffers, and the
       sign-off's check that every load of a port net is a buffer fails on 25
       inputs.
     - The input buffers and the cmd_ready output buffer are kept and never
       swept. The cone's port inputs map to the nets behind the input
       buffers, and its other inputs (fab reset, det_rst, det_rst_sync) to
       the nets that fed the old decode.
     - the ECO's whole sign-off (slack and electrical items), and the
       equivalence proof against the resynthesized netlist
   * - EC-5
     - serious
     - Thirteen [[rebuilt]] entries in the four-engine configuration
       (signoff/itd_e4.toml) compare views/ with release 2.0's build. Once the
       ECO's views are committed, itd's rebuilt check fails on the cmd_data
       hold arcs (at least 5.7 ps against 0.5 ps), and release 2.0 no longer
       passes.
     - The entries move to signoff/itd_eco.toml, and the views of release 2.0
       are built and not committed.
     - both sign-offs in one ``make signoff``, itd and itd_eco
   * - EC-6
     - serious
     - The 25 new flops on the clock leaf of the nearest configuration
       register add about 13 fF of clock pins and their wire to one leaf. On
       the smallest clock buffer that takes the leaf's slew at TT from about
       40 to about 70 ps, and every sink already on it sees the clock about
       11 ps later, which cuts the hold of the det_clk paths they capture.
     - One added buffer of the leaf driver's cell, on that driver's input
       net, at the centre of the new flops, listed under except in the
       [frozen] table.
     - the own clock check and the sign-off's slew and clock items on the
       ECO's layout
   * - EC-7
     - minor
     - The plan counted 28 registers fed by command inputs, and the parser
       has 27.
     - Corrected.
     - none needed
   * - EC-8
     - minor
     - Every free site of the final database holds fill, and the flow's hold
       repair runs detailed placement with nothing locked, so cells of
       release 2.0 would move.
     - The fill is removed and put back, and the cells of release 2.0 are
       locked through every placement step.
     - none needed
   * - EC-9
     - minor
     - The [frozen] table takes one reason, not one for each except entry.
     - One reason that covers each group.
     - none needed
   * - EC-10
     - serious
     - Found after the review, while the specification was written and by the
       parser's unit bench. det_rst_n is low for the minimum four det_clk
       cycles and the synchronizer resolves its fall late, so det_rst is high
       at one fab_clk edge only. The edge after the onset is then also the
       release, and ``resync_toggle`` takes ``resync_kept`` before the
       resync that the port took at the onset has joined it. No marker
       follows, where release 2.0 gave one.
     - At the release the toggle also takes the port register's resync when
       the onset was the edge before (``det_onset_late``).
     - parser unit bench, scenario short_det_reset (failed on the first
       version of the patch); mutants of that term in the parser's mutant
       list

Clock gating
============

The plan of release 3.0, which infers clock gates on the enabled register banks
of release 2.1 and lays the block out again in the same outline, was reviewed
before the first gated layout. The review's delays and energies were
interpolated from the kit's SS and TT tables, not timed on paths. It confirmed
that each engine writes one metric entry and one sample entry per cycle and
that the outline, pins and macro places can stay.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CG-1
     - serious
     - The flow loaded only the RVT sequential library and had every gate on
       the dont-use list, so neither the tree builder nor repair could size
       a gate. On one 63-flop metric entry at SS, ICGx1 RVT takes about
       314 ps, ICGx4 about 104 ps and ICGx8DC RVT about 54 to 60 ps, against
       37 to 40 ps for the LVT leaf buffer it replaces. With ICGx8DC,
       scan_clk's insertion goes from 324.4 to about 344 ps, and with any
       smaller gate past 350 ps.
     - One LVT gate family (ICGx1 to ICGx5, sized ICGx2, ICGx4 and ICGx5 at
       placement) is freed for the gates alone, at most 24 flops a gate (32 broke the clock slew limit at TT
       in run R16). ICGx5 takes 48.5 ps at 32 flops
       against 36.8 ps for BUFx16f at its mean load, and about 12 ps is
       budgeted in every domain's insertion, within scan_clk's 25.6 ps.
     - gate delay table of run R15; own clock check on the first gated tree
       and on the final layout of run R18, insertion at most 350 ps
       at SS in every domain
   * - CG-2
     - serious
     - The tree script added a BUFx24 below every register clock net whose
       driver is not a buffer or inverter, which is every gate, and its leaf
       search stopped at any other cell. The gated flops would sit one level
       below the gate, about 77 to 86 ps for the leaf and scan_clk at about
       361 to 373 ps. Tapping the gates a level higher instead makes the
       gate's clock lead its flops by about 86 ps, 49 ps beyond the gating
       budget.
     - The tree script leaves a gated net to its gate with no buffer below
       it, takes the gate's clock pin as a leaf sink and follows gates in its
       leaf search. The memories hang on ungated leaves only.
     - clock depth of a gated flop on the first trial tree (root mux, three
       BUFx24, BUFx16f, two BUFx12f, the gate, where an ungated flop of the
       same engine has a BUFx8 leaf); own clock check on run R18
   * - CG-3
     - serious
     - A gate's clock leads its flops by its delay, and its enable setup
       (about 60 to 117 ps at SS) exceeds a flop's (about 36 ps), so an
       enable loses about 100 to 140 ps against the load-enable mux it
       replaces, where the worst setup slack was +55.8 ps. The plan both
       required the window stores gated and excluded any bank whose enable
       lacked the slack.
     - A table of each candidate enable's setup slack at SS in run R14
       before the first gated layout. A bank is gated only with that slack,
       and a large bank without it would have its enable registered one
       cycle earlier. Every gated bank has at least 174.6 ps against a need
       of 70.2 ps for ICGx5, so no RTL change was needed.
     - bank table and gating need of run R15; sign-off slack check at SS
       with the gating checks on run R18
   * - CG-4
     - serious
     - Merging release 2.1's testbench patch into tests/tb/itd_tb.sv makes it
       differ from the locked copy, which was release 2.0's bench, so the lock
       check fails on every landing and make signoff cannot pass.
     - The top-level testbench and the three command port case folders are
       locked again as release 2.1 ran them, before the merge.
     - lock check on the merged tree (run R15, LOCK PASS) and the lock item
       of every CI sign-off run
   * - CG-5
     - serious
     - The plan took the cells at about 75 mW and 2 fJ a flop as the saving.
       The memories draw about 60 mW, so the cells draw about 48 mW, and a
       leaf gate stops only about 1.1 to 1.4 fJ a flop. The window stores
       give about 9 to 12 mW less about 1 mW for their gates, against the
       10.8 mW that a fixed 10% goal needs.
     - The fixed 10% is dropped. The goal on power_mw is set from a written
       estimate of the energy below each gate less the gates' own, with the
       memories as the sign-off reports them, before the first gated layout,
       and is never raised: 107.59 mW less 13.7 mW, with 3.1 mW kept,
       97.0 mW.
     - estimate and breakdown of run R15; sign-off power check against the
       goal on run R18, with power by group and unit before and after
   * - CG-6
     - serious
     - The smoother's registers on its instantiated gate have enables of
       their own (launch, transfer, stage_valid and per-slot loads). Gates
       inferred behind that gate put them two gates deep, at least 368 ps at
       SS against 350 ps.
     - The smoother's registers are excluded by name, and no gate is
       inferred behind its gate.
     - synthesis's list of inferred gates (none in ``u_offset_smoother``);
       own clock check of the smoother's registers on run R18
   * - CG-7
     - minor
     - The metric store and the sample store load different entries, so the
       plan's floor of 8,832 flops forced a minimum width of 6 bits, which
       also gated every engine bank enabled by ``advance`` alone, loading in
       99% of cycles and saving nothing.
     - The floor is the 8,064 metric-store flops, and banks are chosen by
       load fraction as well as width.
     - bank table of run R15, with each bank's load fraction on the workload
       run

Spare cells
===========

The plan of release 3.1, which sets groups of spare cells into release 3.0's
layout for later metal-only fixes, was reviewed before the first layout with
spares. The review's counts and areas were computed from release 3.0's
floorplan, run R18's cell counts and the kit's LEF and Liberty, not taken from a
run. It confirmed that the utilization bound, the power goal, the sign-off's
limit on cells (synthesis is unchanged) and the abstract hold with 1,000 to
1,900 spares.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - The plan made every spare dont_touch, the flops included, and a
       dont_touch flop stops the tree builder. Without dont_touch, the tree
       script's loop that buffers each register clock net not driven by a
       buffer or inverter puts a BUFx24 LVT on the tie net of each group, so
       the spare inputs hang on a buffer and the plan's tie rule fails.
     - The spare flops are not dont_touch, and the ties and combinational
       spares are. Each spare's name begins with one prefix, and the tree
       script's register loop skips it.
     - the first clock tree stage completing with the spares in the database
       (run R20); the own spare check's spare_ties and spare_nets_isolated
       on the final DEF (run R23)
   * - SP-2
     - serious
     - Placed before global placement, the spare flops reach the scan stitch
       inside global placement, which stops on a flop with no clock, so CI's
       flow never writes its global placement. If the stitch skipped them,
       the CI floorplan check would find 112 to 240 flops on no chain, the
       unclocked-endpoint check and the CI equivalence pairing would fail on
       them, and so would the scan shift simulation on the final netlist.
       Before global placement the units without a region have no places, so
       the groups cannot be given out by cell count.
     - The groups are created after global placement and before detailed
       placement (stage 3_1_spares), FIRM, and CI's flow checks, early
       sign-off and equivalence run on that stage. The stitch runs before the
       spares exist. The tree script's buffer loop, the chain count, the scan
       shift simulation, the CI equivalence job and the unclocked-endpoint
       check skip the prefix, each with its reason beside it. The utilization
       adds the spares, which the floorplan's DEF does not hold.
     - CI passing with stage 3_1_spares in its flow; the scan shift
       simulation and the equivalence proofs on the final netlist (run R23);
       the CI floorplan check with the spares counted, 52.45% against at
       most 53.5% (run R20)
   * - SP-3
     - serious
     - The plan asked for 900 to 1,000 spares and each logic cell within
       20 µm of a group. The rows cover about 40,700 µm² (the band 293.76 by
       126.1 µm and the pocket 45.1 by 81.5 µm), so a square grid of 20 µm
       needs about 120 groups (1,440 to 1,920 cells), while 56 to 83 groups
       cover only 22,400 to 33,200 µm². By cell share the units outside the
       engines would get 14 to 21 groups where their 23,700 µm² need 59. The
       plan's check fails on the count or on the distance.
     - A diagonal lattice, on which a group serves a diamond of 800 µm²,
       gives the floor of about 60 groups. Groups are added where a cell is
       still more than 20 µm from one and in the engine slices by cell count,
       80 to 95 in all, 1.3 to 1.6% of the cells.
     - the own spare check's spare_reach_um and spare_groups on the final
       layout (run R23); after global placement in run R20, 85 groups and
       each logic cell within 19.96 µm of one
   * - SP-4
     - minor
     - The kit's TIELO has no load limit and the constraints set none, so a
       rule of each tie within its load limit checks nothing.
     - At most 8 inputs on a tie, counted by the spare check. A group's 40
       inputs take 5 ties.
     - the own spare check's spare_ties, and its bad input of a tie with too
       many inputs
   * - SP-5
     - minor
     - Flops were 12 to 17% of a group, against 27% of the design's cells and
       26 of release 2.1's 94 new cells. Buffers of the tree's family
       contradicted all RVT, because every tree buffer is LVT and release 2.1
       built its leaf from the leaf driver's cell (BUFx16f LVT), where the
       RVT one is 10 to 15 ps slower at SS.
     - Four SDFHx1 RVT among the 15 usable cells of each group, and one
       BUFx16f LVT leaf buffer.
     - the own spare check's spare_cells_by_type (run R23)
   * - SP-6
     - minor
     - The spare check counted groups per region on the final DEF, which
       holds no regions because the tree script removes them. A later fix's
       goal on the spares used had no sign-off figure, since the frozen check
       reports cells added, removed, resized and moved and nets rerouted.
     - Regions are read from the floorplan's DEF. The metal-only procedure
       sets goals of no cell added, removed, resized or moved, a bound on
       nets rerouted, and the spares used from the own spare check.
     - the own spare check's spare_groups with the regions of the
       floorplan's DEF, and its bad input of a region without a group (run
       R23); the procedure in the specification, section Metal-only ECO, and
       in the integration notes, section Release 3.1

Metal-only fix
==============

The plan of release 3.3, which holds the port's LLRs to -15 to 15 by a
metal-only fix on release 3.2's spares, was reviewed once from the requirements,
the plan and the built design, without a netlist, DEF or timing report, so its
group distances were read from the layout picture and the pin table. The review
confirmed that the rule gives the stated LLR on every beat kind: data beats,
drop and close beats (data 0), markers (data 1) and the replacement beats that
the handover offers ahead of its slot.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MO-1
     - serious
     - The top-level testbench opens its cases and expected LLRs by a path from
       the project's root, where the base's expected files stay. The fix's
       sign-off would run the patched RTL against them, and the 1,385 fields
       of -16 in sector E of config_midstream (716 beats) would all mismatch,
       so its bench, gate-level and mutant checks would fail.
     - The patch moves the copied bench's case root into the copy, whose data
       the patched model writes again, and the fix's configuration names the
       copied bench and design file. The base's files never change.
     - the fix's bench and gatesim checks on the regenerated data (run R30);
       make metal-eco-locked-bench, the unchanged bench on the patched RTL
       with the base's data, failing on config_midstream alone (run R29)
   * - MO-2
     - serious
     - Both candidate registers, the handover's slot_beat and the port's
       beat_data, have load enables and no reset. With the rule in the RTL on
       one register and the gates on the other, or after the hold
       multiplexer, a held value of 10000 gives 10000 in one design and 10001
       in the other, and the equivalence check fails on that register.
     - The register is chosen by slack first (beat_data, +410.4 ps against
       +334.0 ps at SS in run R27), and the patch writes the rule on its loaded
       value in the load branch, the one input of the next-state gate that the
       fix moves.
     - the sign-off's equiv check of the fixed netlist against the synthesis
       of the patched RTL, and its rtl check against the patched RTL (runs R29
       and R30)
   * - MO-3
     - minor
     - The example mapping (NOR2, NAND2, an inverter, OAI21) takes one group a
       field, because a group holds one NOR2, NAND2 and OAI21, and eight
       groups reach about 79 µm from the LLR pins.
     - A second mapping (an inverter, AOI21 with two inputs joined, AOI22 with
       inputs joined in pairs, AO22) serves a second field from the same
       group. Field 0 needs a fifth gate to hold its term off during a
       replacement beat, so 33 gates come from five groups, 32 of them within
       42 µm.
     - the fix's run record with the spares by group, role and distance; the
       fix's setup and hold on the changed paths in its sign-off (run R30)
   * - MO-4
     - minor
     - The plan counted 1,407 LLRs of -16, taking in the count lines, whose
       0x1200 holds a field of 10000. The bench details only four wrong beats
       a sector, so it cannot show that exactly the -16 fields changed, and
       the patched unit bench ran neither in CI nor in make signoff.
     - The count is 1,385. eco/compare_llr_data.py compares the regenerated
       data with the base's field by field and passes only on exactly 1,385
       changes of 10000 to 10001 with the count lines unchanged. The patch
       adds the top-level case llr_range, and CI and make signoff run the
       patched unit bench.
     - make metal-eco-data-check with its three bad inputs caught (run R29,
       and in CI's metal-eco lane); the patched output_stage bench in CI and in
       make signoff (run R30)
   * - MO-5
     - minor
     - The frozen start is whatever DEF make has just rebuilt. If a tool update
       changed the base, placement and base_layers would still pass against
       that rebuild while the fix's metal no longer fitted release 3.2's
       masks.
     - eco/base_def.sha256 holds the checksum of run R27's final DEF, and make
       compares the rebuilt DEF with it before the fix and stops on a
       difference.
     - make metal-eco-base failing on a copy of R27's DEF with one spare moved
       by a row (run R29), and passing in make signoff (run R30)

Token queue
===========

The token queue of release 3.4, which counts detected sectors inside its
entries, sends a resync's cut as one token and holds 16 entries, was reviewed
once from the requirements and the two specifications alone, without the RTL
or the testbench, by working sequences of sectors, drops, resyncs and resets
through it and recomputing its bounds with a small model of the plan's rules.
The review confirmed that at most three detected sectors can wait, that a lost
drop, marker or cut leaves every later beat and LLR unchanged, and that the
framing order keeps the beats in the order of the events.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TQ-1
     - serious
     - The plan said that each resync adds one run, so that no item is lost
       while fewer than 12 resyncs start runs. A drop after a marker or a cut
       starts a run too: eight dropped sectors, each followed by a resync while
       its words are discarded, fill the queue with two sectors waiting, and
       the ninth drop is lost after eight resyncs. adc reset cuts, each
       followed by a resync, do the same with llr_ready high.
     - The bound is 1 + 3 + 2r runs for r waiting resyncs. The interface
       specification, section Stream order, now gives the rule at the ports:
       no item is lost while at most six resyncs wait and fewer than 4,095
       sectors in a row are dropped.
     - the output_stage unit bench, scenario full_queue (16 runs held, one
       merge while full) and fault token_overflow
   * - TQ-2
     - serious
     - The interface said that an item waits until its first beat is offered
       and is lost exactly when 16 runs wait. Items leave the queue up to
       eight beats before they are offered, and a sector leaves it when the
       reader takes it, so neither port can see when 16 runs wait.
     - Stream order says when an item leaves the queue, gives the rule of
       TQ-1 in port terms as a sufficient condition, and says that
       verification accepts a missing drop or marker beat beyond it.
     - the specifications
   * - TQ-3
     - minor
     - With no resync and llr_ready low for over a second, runs of 4,095 drops
       fill the queue (the first loss at drop 65,521, 1.38 s at line rate).
     - Stream order states it.
     - the specification
   * - TQ-4
     - minor
     - The plan's waits rested on the workload run's mean latencies (18,935
       and 26,032 det_clk cycles), which are not bounds.
     - The rule counts resyncs and no longer times the wait.
     - the specifications
   * - TQ-5
     - minor
     - A det reset while the drop beat of a cut is on offer: the cut was
       called one item, so its drop beat would not be its last beat.
     - A cut stands for two items, the sector's drop beat and the resync's
       marker, and resets treat them as two.
     - the output_stage unit bench, scenario cut_resets
   * - TQ-6
     - minor
     - The reader takes the tail's only sector in the cycle in which a drop
       token starts an entry. The plan left open whether the entry counts that
       sector.
     - The entry takes over the count after the take (detector specification,
       section Output stage).
     - the output_stage unit bench, scenario sectors_between_runs with one
       token per cycle, which does not count whether the take and the push
       meet; head_merge for the join at the head
   * - TQ-7
     - minor
     - fab reset while the last beat of sector R is on offer and the store
       reader has moved on: the plan abandoned the store reader in every case,
       which would skip the next sector's pass.
     - The reader is abandoned only if reads of the cut sector remain, as the
       RTL does.
     - the output_stage unit bench, fab reset with a sector's last beat still
       in the beat FIFO and another sector behind it, whose store model moves
       its pass on each abandon
   * - TQ-8
     - minor
     - "A detected sector is never lost" conflicts with det reset, which
       clears the waiting sectors.
     - "never lost for want of an entry".
     - the specifications

Token memory
============

The token memory of release 3.5, which spills the token queue's runs into the
spare rows of the LLR store, was reviewed once on its RTL and the two
specifications, with a standalone bench of the queue against the store, its
writer queues and the word-replacing memory model, and a reference of the
items and words. The review found the bound with llr_ready high sound: it
worked every kind of item through the framer and re-derived the longest wait
at both grades. It found the LLR reads and the readability rule undisturbed,
because the reader keeps first priority and the token rows lie above a
sector's.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TM-1
     - serious
     - The ring counted a word as read when its read was accepted. With the
       ring full, the next full word went to the same bank and row and, since
       the token write goes ahead of the token read, reached the bank first
       while the LLR reader held it for a cycle. Items were lost, repeated and
       reordered with no assertion, after about 2,327 runs waited.
     - A word counts as used until its read data returns (detector
       specification, section Output stage).
     - the token_memory unit bench, mode full_ring, which fails on the first
       queue and passes on the fixed one
   * - TM-2
     - serious
     - The interface's rule for a decoder that holds llr_ready low counted the
       hold in every 35 us. Items can arrive as fast as the port sends them,
       so a hold is never made up while items wait, and a hold of 5.9 us in
       every 35 us loses an item after about 1.2 ms of markers.
     - The hold is summed since the last moment at which no item waited
       (interface specification, section Stream order).
     - the specifications
   * - TM-3
     - minor
     - Where requests meet still gave the 16-run loss of release 3.4 and had
       no row for the token memory and an engine on one bank.
     - Both rows given.
     - the specifications
   * - TM-4
     - minor
     - "A word is written before the next run can close" does not hold: runs
       can close in consecutive cycles. What holds is that the word is written
       before the packed word can fill again.
     - Reworded.
     - the specifications
   * - TM-5
     - minor
     - The handshake between the queue and the store crosses the die through
       logic at both ends.
     - Kept. Trial run R36's extracted timing at SS gives at least +111.7 ps
       on every path into the queue, +292.9 ps into the store's pending
       registers and +122.4 ps from them, against the flow's +53.4 ps for the
       block.
     - the sign-off's slack check

Kept slot
=========

The kept slot of release 3.6, which keeps the packed word's last slot for a
sector while the ring is full, was reviewed once on its RTL and the detector
specification, section Output stage, by reading and with a scratch bench of
the queue alone, not kept in the repository. The scratch bench modelled the
store's pending token write and its service after a reader that rotates its
banks, sent tokens at up to one per cycle with at most three sectors waiting,
stalled the consumer and reset the queue at random, and compared every item
taken with those sent, less the losses that the queue reported. In 14 seeds of
1 to 2 million cycles it found no sector lost and no item out of order; every
seed filled the ring and sent sectors into the kept slot. The review did not
check the bound of three waiting sectors, ran no top-level simulation and made
no formal proof.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - KS-1
     - minor
     - The kept slot holds only if the store takes a full packed word at once
       while the ring has room. A queue driven alone with memory_write_ready
       held low loses a sector with the ring far from full: a drop closes the
       open run into the sixth slot, and a sector in the next cycle finds the
       word not taken.
       The store serves a pending token write within two cycles, so it cannot
       happen in the block, but nothing at the queue checked it.
     - Assertion a_write_taken in the queue, and the condition stated in the
       detector specification, section Output stage.
     - the output_stage unit bench, fault token_overflow, which trips it
   * - KS-2
     - minor
     - "Kept for a sector" can be read as a sector stored in the slot. The slot
       takes the run that a sector's token closes, and the sector becomes the
       open run.
     - The RTL comment and the specification say "the run that a sector's
       token closes".
     - the specifications
