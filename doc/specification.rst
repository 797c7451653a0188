=================================
Tautog-ITD detector specification
=================================

The block ``itd`` is the iterative offset-estimating detector of a drive read
channel, built in ASAP7 for 1.0 GHz. It takes one 4 KiB sector of 36,864 six-bit
ADC samples at a time and runs a windowed max-log soft-output trellis over it.
An offset smoother then estimates an additive offset in sample units for each
32-sample segment from the trellis output, the trellis runs a second time with
branch metrics corrected by those estimates, and 36,864 five-bit LLRs go to the
LDPC decoder. The offset absorbs DC offset and the slowly varying mean error
that a residual timing offset leaves. No timing phase is estimated. The
decoder's 264-bit write-back bus passes through the block in two fab_clk cycles.

The block is implemented flat as one level with the top module ``itd``. It must
take one sector per 21,000 det_clk cycles, which covers the top zone's 1.75 GS/s
(one sector every 21,065 ns). What is seen at the ports and the configuration
registers is given in the Tautog-ITD interface specification, and the chip-level
view in the Tautog-ITD integration notes.

This document describes release 3.5. Its RTL is that of release 2.1, which is
release 2.0 (run R11) with a register at the command port (see Output stage,
section Command port), with the clock gates of release 3.0 (see Power and power
grid, section Clock gating) and the token queue and token memory of section
Output stage. The
block is laid out in release 2.1's outline, with the same pins and macro
places, so that the chip sees the same abstract, and its base layout holds
groups of spare cells (see Floorplan, section Spare cells). A metal-only fix on
the routed base sends an LLR of -16 as -15 at the port, as in release 3.3 (see
Floorplan, section Metal-only ECO).

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Sector
     - 36,864 six-bit samples, which are 9,216 ADC words of four samples or
       6,144 buffer words of six samples
   * - Segment and window
     - 32 samples, 1,152 per sector, numbered 0 to 1151
   * - Warm-up
     - 16 samples ahead of the window (forward) and 16 after it (backward)
   * - NUM_ENGINES (N)
     - top parameter, 3 to 5, four by default from release 2.0 and three in
       the three-engine grade
   * - LLR
     - 5-bit two's complement, -16 to 15, positive when bit 1 is more likely
   * - LLR beat
     - eight LLRs, 4,608 beats per sector

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 14 44 12 12

   * - Unit
     - Clock
     - Function
     - Planned cells
     - Cells in R10, four engines
   * - ``ingest``
     - adc_clk, det_clk
     - ADC input registers, an asynchronous FIFO of 16 words with Gray
       pointers, repacking of four-sample into six-sample words, sector
       framing, resynchronisation, configuration capture, drop decisions and
       stream-order tokens
     - 1,500
     - 1,773
   * - ``sample_buffer``
     - det_clk
     - Six sample macros in groups A and B, the engines' read ports and the
       detect sequencer (group states, iteration order, window dispatch,
       smoother control, carried offset)
     - 800
     - 5,988
   * - ``trellis_engine`` x N
     - det_clk
     - One window per 32 cycles: the window split, three 8-state ACS arrays
       (forward, backward, and one shared by the two warm-ups), a 32-entry
       store of forward metrics in flops, a sample fetch, LLRs, the segment
       statistic and LLR word packing
     - 11,500 each
     - 17,884 each
   * - ``offset_smoother``
     - det_clk, gated
     - Eight offset states per segment, first pass into the forward-message
       macro, second pass into a ring of 16 estimates
     - 3,500
     - 4,567
   * - ``llr_store``
     - det_clk
     - Three single-port banks, a queue per requester, the bank arbiter and
       the per-window order rules
     - 3,000
     - 4,158
   * - ``output_stage``
     - det_clk, fab_clk
     - Token queue, store reader, packing into beats, the 2:1 crossing into
       fab_clk, the LLR port, the command port register, the command parser
       and configuration registers
     - 2,500
     - 2,435
   * - ``wb_pipe``
     - fab_clk
     - Two register stages of the write-back bus (``u_stage1``,
       ``u_stage2``)
     - 1,100
     - 1,586
   * - ``clock_mux``, ``clock_gate``, ``sync_cell``, ``reset_sync``,
       ``det_reset_align``
     -
     - Wrappers of the clock mux, the integrated clock gate, the two-flop
       synchronizer and the reset synchronizer, and the fab_clk register that
       applies det reset
     - 100
     - 12, and 17 in the top
   * - **Total**
     -
     -
     - **58,500**
     - **92,072**

ADC words enter ``ingest`` on the west edge at adc_clk and cross into det_clk
through the FIFO. The ingest turns each three ADC words into two buffer words
and writes them into the filling sample group. When a group is full, the detect
sequencer sends the sector's windows to the engines. Each engine reads its
window and warm-up samples from the detecting group, computes LLRs and the
segment statistic, and writes LLR words into the store or statistics to the
smoother. The output stage reads the store in sector order, packs eight LLRs per
beat and sends the beats on the east edge at fab_clk. Tokens from the ingest
tell the output stage the order of detected, dropped and cut sectors and of
resynchronisation markers.

Each unit-to-unit interface is registered at both ends. The cell counts in the
table are standard cells from the synthesis of run R10, with the ten memories
left out of the units that hold them.

NUM_ENGINES is the sizing parameter. The requirements plan four engines,
estimate the block at about 48,000 instances and accept three to five engines.
In release 1.x the count was three, which run R01 chose because its synthesized
cells came nearest the planned 48,000. Three engines cannot meet the throughput
goals (see Throughput figure), and release 2.0 therefore builds the planned
four. Synthesis gives 92,072 standard cells at four engines and 71,766 at three
(run R10), the memories not counted, against the planned 48,000 instances. The
engine is about half again its planned size, because each enabled register of
its 32-entry metric store costs a flop, an inverter and a hold multiplexer, and
the store alone takes about 7,100 cells (run R01). The design is neither padded
nor cut to move the count.

The three-engine grade stays buildable. ``make`` with ``NUM_ENGINES=3`` builds
it on the outline of release 1.x and signs it off as the variant itd-e3. The
define ``ITD_ENGINES`` sets the RTL's engine count for the simulation and
sign-off of that grade, because the testbench may not override parameters. The
RTL and ``make`` both default to four. Up to release 2.1 the three-engine
grade kept the RTL of release 2.0. From release 3.0 on it is built from the
same RTL, with the command port register, and with the same clock gating.

Detection algorithm
===================

The model and the RTL must agree on every LLR. All arithmetic below is exact
integer arithmetic, and ``floor`` is an arithmetic shift right.

Channel target and configuration
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Format
     - Reset value
   * - Taps g0, g1, g2, g3
     - 5-bit two's complement each, -16 to 15
     - 4, 12, 8, 2
   * - Offset spacing ``sp``
     - 3 bits, 0 to 7
     - 2
   * - Iteration count
     - 1 or 2
     - 2
   * - Sample r_k
     - 6-bit two's complement, -32 to 31
     -

Each sector uses the configuration captured with it when its first ADC word
reached det_clk (see the interface specification, section Configuration
capture).

Trellis and branch metrics
--------------------------

Bits are a_k in {0, 1} with symbols x_k = 2 a_k - 1. The state after sample k is
s_k = 4 a_k + 2 a_(k-1) + a_(k-2), which gives eight states. A transition from
state p (before sample k) with input bit a goes to s' = 4 a + (p >> 1). The
predecessors of s' are p0 = 2 (s' mod 4) and p1 = p0 + 1, with a = s' >> 2. For
the transition (p, a) the earlier bits are a_(k-1) = (p >> 2) & 1,
a_(k-2) = (p >> 1) & 1 and a_(k-3) = p & 1, and the expected sample is::

    e(p, a)   = g0 x_k + g1 x_(k-1) + g2 x_(k-2) + g3 x_(k-3)        (-64 .. 64)
    r'_k      = r_k - d                                              (8 bits signed)
    bm_k(p,a) = min(|r'_k - e(p, a)|, 63)                            (6 bits)

Here d is the offset estimate of the segment that sample k belongs to, and r'_k
stays within -53 to 60.

Recursions and windows
----------------------

Lower metrics are more likely. The path metrics are kept modulo 1024 in 10 bits
in the RTL, and each comparison or difference of two metrics is taken modulo
1024 and read as a signed 10-bit number. The spread of the metrics stays below
512 (3 x 63 + 63 + 3 x 63), and the model may therefore use unbounded integers
with identical results. ::

    alpha_(k+1)(s') = min(alpha_k(p0) + bm_k(p0, a), alpha_k(p1) + bm_k(p1, a))
    beta_k(p)       = min(bm_k(p, 0) + beta_(k+1)(s'(p, 0)),
                          bm_k(p, 1) + beta_(k+1)(s'(p, 1)))

On a tie the forward recursion takes the p0 candidate, which gives the same
value. beta_k(p) is indexed by the state p before sample k. Each recursion that
starts, whether a warm-up or an edge window without warm-up, starts from all
eight metrics equal to 0.

Window w covers samples 32w to 32w+31 of the sector.

* The forward warm-up runs over samples 32w-16 to 32w-1 from alpha = 0 and gives
  alpha at 32w. Window 0 has no forward warm-up and starts from alpha_0 = 0.
* The backward warm-up runs over samples 32w+47 down to 32w+32 from beta = 0
  and gives beta at 32w+32. Window 1151 has no backward warm-up and starts from
  beta_36864 = 0.
* Warm-up samples are corrected with the offset of the segment they belong to,
  which is segment w-1 for the forward warm-up and w+1 for the backward one.

Windows 0 and 1151 therefore never read samples outside the sector.

LLRs
----

For each sample k of the window::

    M_a      = min over p of (alpha_k(p) + bm_k(p, a) + beta_(k+1)(s'(p, a)))   for a = 0, 1
    Lambda_k = M_0 - M_1                                                       (|Lambda| < 512)
    L_k      = clamp(floor(Lambda_k / 4), -16, 15)

The block has no a priori input, and L_k is therefore both the a posteriori and
the extrinsic LLR of the detector.

From release 3.3 the port sends every LLR within -15 to 15, so that a decoder
that works in sign and magnitude (a min-sum LDPC decoder) has a magnitude for
each one::

    P_k = max(L_k, -15)

An L_k of -16 is sent as -15, and every other value is sent as it is. The LLR
store, the segment statistic and the second iteration keep L_k with its full
range. In the 5-bit field of an LLR this sets bit 0 when bit 4 is set and bits
3 to 1 are clear, the only pattern (10000) that changes. Drop beats (llr_data 0)
and marker beats (llr_data 1) hold no such field, so the rule is applied to
every beat that the port loads. The three-engine grade has no fix and keeps
the range -16 to 15.

Segment statistic
-----------------

The statistic of a window comes from its LLRs. Inside the window
q_j = clamp(L_j, -8, 8), and q_j = 0 for the up to three samples before the
window's first sample that the sum reaches. With r_k the raw sample, not the
corrected one::

    rho_k = clamp(floor((8 r_k - (g0 q_k + g1 q_(k-1) + g2 q_(k-2) + g3 q_(k-3))) / 8), -32, 31)
    S_w   = sum of rho_k over the 32 samples of window w                  (11 bits, -1024 .. 992)

Offset smoother
---------------

State j = 0 to 7 stands for the offset d_j = (j - 4) sp, which lies within -28
to 21 (6 bits signed). The observation cost is
``c_n(j) = min(|S_n - 32 d_j| >> 4, 31)`` in 5 bits. Staying in a state between
segments costs 0, moving by one state costs TAU = 2, and larger moves are not
allowed. The normalisation N(v) subtracts the minimum over
the eight states and then saturates each value at 31.

The first pass runs during iteration 1 from segment 1151 down to 0::

    R_1151(j) = N(c_1151(j))
    R_n(j)    = N(c_n(j) + min over i in {j-1, j, j+1} within 0..7 of (R_(n+1)(i) + TAU |i - j|))

R_n (eight values of 5 bits) and S_n (11 bits) are stored in the forward-message
macro. The second pass runs ahead of iteration 2 from segment 0 up to 1151::

    G_0(j) = 0
    G_n(j) = N(min over i in {j-1, j, j+1} within 0..7 of (G_(n-1)(i) + c_(n-1)(i) + TAU |i - j|))
    P_n(j) = G_n(j) + R_n(j)                                              (0 .. 62)

The estimate index is the first minimum of P_n found in the order 4, 3, 5, 2, 6,
1, 7, 0, and est_n = (index - 4) sp.

The offset states have a limited reach. With the default taps the expected
values e(p, a) lie on a grid of 2 g3 = 4, so an offset error of 4 moves every
level onto another one. The trellis can then explain the shifted samples with
other bits, and S_w shows little of the error. In the reference model, with the
default taps and sp = 2, the smoother tracks drift and steps of up to about two
LSB per sector but not a jump of four or more within a sector.

Iterations and the carried offset
---------------------------------

With two iterations, iteration 1 runs the windows from 1151 down to 0 with d
equal to the carried offset for all samples, including the warm-ups. Its LLRs
give the statistics S_w and are not stored. The smoother's first pass takes
S_1151 to S_0 in that order, and its second pass then gives est_0, est_1 and so
on. Iteration 2 runs the windows from 0 up to 1151, uses est_(w-1), est_w and
est_(w+1) for the forward warm-up, the window and the backward warm-up, and
writes the LLRs.

With one iteration, iteration 1 runs in sector order with d equal to the carried
offset and writes the LLRs. The smoother is not used and its clock is gated.

The carried offset is est_1151 of the last two-iteration sector detected since
the last det reset. It is carried as a value, and a later change of ``sp`` does
not change it. A one-iteration sector, a dropped or cut sector and a
resynchronisation leave it unchanged, and det reset sets it to 0. The LLRs do
not depend on the engine count or on any timing inside the block, only on the
samples, on the configuration of the sector and on the carried offset.

Detection schedule
==================

The detect sequencer inside ``sample_buffer`` keeps a state per sample group,
FREE, FILLING, FULL and DETECTING in turn. The ingest claims a free group at a
sector's first word, a complete fill makes it FULL, and a cut returns it to
FREE. Full groups are detected in fill order. A sector starts once every window
of the sector before has been dispatched and, with two iterations, once the
smoother's second pass for it has ended. A group becomes FREE 3 to 4
cycles after its last window reports done, so iteration 1 of the next sector
overlaps the drain of the previous one by about 80 cycles.

Within one iteration the i-th window in processing order goes to engine i mod N,
counting from i = 0 at the start of each iteration. In iteration 1 of a
two-iteration sector, window w therefore goes to engine (1151 - w) mod N, and in
iteration 2 to engine w mod N. An engine holds at most eight windows
outstanding, processes its commands in order and finishes its windows in
processing order.

An engine passes each command to its sample fetch two cycles after taking it.
In between it splits the window number w into the window's first buffer word,
32w / 6 = 5w + w / 3, and the phase w mod 3, since the window starts at sample
2 (w mod 3) of that word. Because 2 = -1 mod 3, the remainder of any run of the
bits of w is an alternating sum of those bits. A prefix tree of mod-3 residues,
four levels deep over the 11 bits, gives the remainders of all the runs from
each bit to the top at once. Quotient bit k is set where twice the remainder of
the bits above k, plus bit k, reaches 3. Release 1.x divided by 3 in a long
division of eleven chained stages, which at four engines left det_clk 111 ps
short in synthesis (run R10). The prefix tree keeps the two-cycle latency, so
the cycle counts and the LLRs are unchanged.

A window w of iteration 2 is dispatched only once est_0 to est_(w+1) (up to
est_1151) have been read from the smoother's ring, each after the smoother's
estimate count has passed its index. The sequencer therefore waits on the
smoother by handshake and never by a fixed count of cycles. The smoother keeps
its estimates in a ring of 16 and produces est_n only while n is below the
lowest window not yet dispatched plus 14. The carried offset takes est_1151 when
the second pass ends.

Iteration 2 writes in sector order, and the output stage reads each window right
behind the engine that writes it. Iteration 1 of the next sector writes nothing
to the store, and the output stage drains the sector during that time too.

Cycle budget
------------

The table gives det_clk cycles per sector for each engine count. Iteration 1
takes ceil(1,152 / N) rounds of 32 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step, two iterations
     - N = 3
     - N = 4
     - N = 5
   * - Sector start, configuration load
     - 20
     - 20
     - 20
   * - Iteration 1, windows
     - 12,288
     - 9,216
     - 7,392
   * - Engine fill and drain
     - 110
     - 110
     - 110
   * - Smoother turnaround (needed: 28 + 8 (N - 1))
     - 60 (44)
     - 60 (52)
     - 60 (60)
   * - Iteration 2 with fill and drain
     - 12,398
     - 9,326
     - 7,502
   * - **Total**
     - **24,876**
     - **18,732**
     - **15,084**
   * - Samples per second at 1.0 GHz
     - 1.48 G
     - 1.97 G
     - 2.44 G
   * - Margin to the top zone's 21,065 cycles
     - -3,811
     - 2,333
     - 5,981
   * - Total with one iteration
     - 12,418
     - 9,346
     - 7,522
   * - Measured on the sample-buffer unit bench, behavioural engines
     - 24,713
     - 18,574
     - 14,920
   * - Measured there with one iteration
     -
     - 9,298
     -
   * - Measured by the top-level detector period run (three engines run R09,
       four engines run R10, five engines a trial build of release 1.1)
     - 24,704
     - 18,608
     - 15,207

The fill and drain of an iteration comes from its first window, which cannot
start its backward pass before its forward warm-up and forward pass are done (48
cycles), and from its last window, which ends with the backward pass, the LLR
computation and the store write, plus the sample fetch latency.

The smoother takes at most one statistic every four cycles, so it keeps up with
iteration 1 up to eight engines. Its first pass takes about 4,616 cycles when
the statistics are always offered, and it reports the pass done 10 to 12 cycles
after the last statistic. The second pass counts est_0 8 cycles after its start
and est_1 after 12, then one estimate every four cycles while the ring has
room, so est_1 is ready about 28 cycles after the last statistic. The
turnaround follows from these figures. The last N windows of iteration 1 end
together, which leaves the first pass up to N - 1 statistics (4 (N - 1)
cycles). The last engine of the first round of iteration 2 then needs est_0 to
est_N, which come 4 (N - 1) cycles after est_1. The sum of 28 + 8 (N - 1)
cycles is 52 at four engines (44 at three) and stays within the 60 budgeted up
to five. The smoother's clock is gated between passes, while it waits for a
statistic and while its ring is full.

The goal is at most 21,000 cycles. Four engines take about 18,700 cycles per
sector by this budget, and the detector period run measured 18,608 (run R10),
2,392 below the goal and 2,457 below the line rate's 21,065. That room is left
for stalls (sample read arbitration, bank conflicts in the store and waits for
estimates). At the top zone's line rate a sector arrives every 21,065 cycles,
and four engines detect every sector.

Three engines take about 24,900 cycles per sector by this budget, and the
detector period run measured 24,704 (run R09). A sector that begins while both
sample groups are busy is dropped with a drop beat, and the next one then finds
a group free, so three engines keep two sectors in three and detect one sector
per 31,600 cycles at line rate (run R09). The three-engine grade therefore
serves zones up to about 1.48 GS/s without loss, and its throughput goals stay
open (see Throughput figure). Five engines measured 15,207 cycles in a trial
build.

Decoder acceptance
------------------

A sector is 4,608 beats, and the line rate gives 10,532 fab_clk cycles per
sector. At four or five engines the block keeps line rate as long as the decoder
takes beats in at least 4,608 of every 10,532 fab_clk cycles on average, which
is 44%. Below that the writers of the next sector wait for the reader, the
sample groups stay busy and sectors are dropped. With iteration 2 in reverse
sector order the store would hold a sector whose first window is written last,
reading could not overlap writing, and at 60% acceptance a sector would take
15,360 + 9,326 = 24,686 cycles. That order needed 79% acceptance and is not
used.

Throughput figure
-----------------

The throughput requirement has two parts: the detector sustains one sector per
21,000 det_clk cycles, and at the top zone's 1.75 GS/s no sector is lost. Sign-off
takes one figure from the testbench for each, against the goals
bench_sector_cycles (at most 21,000) and bench_dropped_sectors (0).

``FIGURE sector_cycles N`` comes from the detector period run. It offers ten
sectors back to back at one ADC word per 1.1 det_clk cycles, 2.08 times line
rate, with llr_ready high. The ingest takes one word per det_clk cycle, so no
word is lost, and a last sector after a gap must be detected whole, which it is
not if a word went missing anywhere before it. N is the mean number of det_clk
cycles between the llr_last beats of successive detected sectors, taken only
over the intervals in which the later sector was already whole in its sample
group when the one ahead left the port. The sector counts as whole 20 ns after
the adc_clk edge that samples its last word (the framer has the word by 7.84 ns
and writes it within three det_clk cycles). Each counted interval is therefore
the detector's own period, and the run fails if fewer than three intervals
count.

The word rate follows from the drops. A sector that begins while both groups
are busy is dropped whole, and the next one begins at the following sector
boundary and must then fill. With a fill time F and a detector period D, the
next sector is whole before the one ahead leaves whenever 2F is below D, and
for some phases whenever F is. At 1.1 det_clk cycles per word F is 10,138
cycles, below every engine count's D, and the ten sectors give four counted
intervals at three engines, five at four and six at five (run R09 at three
engines, trial builds of release 1.1 at four and five). The least lead of a
counted sector over the llr_last before it was 7,686, 1,916 and 1,496 cycles.

``FIGURE dropped_sectors N`` comes from the workload run, which offers four
sectors back to back at line rate with llr_ready high and also gives the
activity for power. N counts those sectors that end in a drop beat. Four
engines drop none of the four (run R10). Three engines drop one, because a
sector arrives every 21,065 cycles and they need 24,704. The run also prints
``line_rate_sector_cycles``, the mean llr_last to llr_last period at line rate,
and ``latency_cycles``, the mean from a sector's last ADC word to its llr_last
beat, waits for the sector ahead included. At four engines these are 21,066
cycles, which is the line rate, and 18,935 cycles (run R10). At three engines
the period is 31,600 cycles, one sector in three dropped (run R09).

Four engines meet both goals, with 18,608 cycles against at most 21,000 and no
sector dropped (run R10). Both goals stay open in the three-engine grade, whose
sign-off lists them as pending with their figures of 24,704 cycles and one
sector of four dropped. At one sample per engine per cycle three engines need
at least 2 x 36,864 / 3 = 24,576 cycles per sector, which is above both 21,000
and 21,065, and the requirements accept three engines at a lower sample rate.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 17 7 30 30

   * - Role
     - Macro
     - Count
     - Word layout
     - Mapping
   * - Sample groups A and B
     - fakeram7_2048x39
     - 3 + 3
     - six samples in bits 35:0, sample 0 lowest, bits 38:36 written 0
     - buffer word v (0 to 6143) in macro v mod 3 of the group at address v / 3
   * - LLR store, banks 0 to 2
     - fakeram7_2048x39
     - 3
     - seven LLRs in bits 34:0, LLR 0 in bits 4:0, bits 38:35 written 0
     - word i (0 to 4) of window w holds LLRs 7i to 7i+6 of the window (word 4
       holds LLRs 28 to 31 in bits 19:0, the rest 0). Global word g = 5w + i is
       in bank g mod 3 at address g / 3 (0 to 1919). Addresses 1920 to 2047
       hold the token memory (section Output stage)
   * - Forward messages
     - fakeram7_256x256
     - 1
     - five slots of 51 bits, slot t in bits 51t+50 to 51t. In a slot R(j) is in
       bits 5j+4 to 5j for j = 0 to 7 and S in bits 50 to 40. Bit 255 written 0
     - segment n in word n / 5 (0 to 230), slot n mod 5

The macros have the ports clk, ce_in, we_in, addr_in, wd_in and rd_out. A read
issued at edge t (ce_in high, we_in low) puts its data on rd_out after edge t,
and the logic captures it at edge t+1. With ce_in low the read data is unknown,
so the logic uses rd_out only in the cycle right after a read. A write replaces
the whole word. The kit's Verilog view ORs a write into the old word, and the
project's own simulations use the word-replacing models in tests/models instead.
The macros need 50 ps of hold at their inputs at all corners, and their address,
enable and data registers therefore sit next to the pins. A fakeram7_2048x39 is
20.33 x 166.6 µm and the fakeram7_256x256 is 33.25 x 84 µm.

Bandwidth
---------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Memory
     - Need
     - Use of the macros
   * - Sample group, writes
     - 1.75 GS/s at six samples per word, 0.29 words per cycle
     - one macro of three written every 10 cycles on average
   * - Sample group, reads
     - a window and its warm-ups are 64 samples, which the engine's two
       fetch streams read as 12.66 words on average. N x 12.66 / 32 words
       per cycle, 1.19, 1.58 and 1.98 at N = 3, 4, 5
     - 3 reads per cycle available, 66% used at N = 5
   * - LLR store, writes
     - five words per window, 5 N / 32 words per cycle, 0.47, 0.63 and 0.78 at
       N = 3, 4, 5
     - three banks, one access each per cycle
   * - LLR store, reads
     - four beats per window at one beat per fab_clk cycle, five words per 8
       cycles, 0.63 words per cycle
     - reads and writes together use at most 47% of the banks at N = 5
   * - Forward messages
     - one write per five segments in pass 1, one read per five segments in
       pass 2
     - 231 of 256 words

Writes go only to the filling group and reads only to detecting groups, so they
never meet in a macro. A write reaches its macro four edges after the ingest
offers it. The first read of a newly full group reaches its macro at least 5
cycles after the last write, and a refill's first write reaches the macro at
least 9 cycles after the group's last window is done.

Each sample macro serves one read per cycle, granted round-robin among the
engines that wait for it. An engine holds rd_valid and rd_word until the grant.
The buffer grants from its registered copy of the requests, so never in a
request's first cycle, and gives one engine at most one grant every two cycles.
The word returns exactly four cycles after the grant, in grant order (macro
input register, macro, a register at the data pins and one beside the engines).
Consecutive buffer words lie in consecutive macros, which spreads the reads of
each fetch stream evenly.

In the forward-message macro the first pass writes words 230 down to 0, one per
five segments, with slots 2 to 4 of word 230 written 0, and the second pass
reads words 0 up to 230 once each. The two passes never meet there, because a
sector starts only after the second pass of the sector before has ended.

LLR store order
---------------

A window of 32 LLRs takes five words (7, 7, 7, 7 and 4 LLRs). A sector fills
5,760 of the 6,144 words, and the store holds one sector. The order between the
writing iteration and the output stage is kept per window at all iteration and
engine counts. The store numbers the LLR-writing passes, one per detected
sector, with 3-bit pass numbers that start at 0 after det reset. The 2-bit
sector tags that the engines send are not enough at five engines, because after
abandoned sectors a writer two passes ahead would look like one two passes
behind. With P the writer's pass, R the reader's pass and read_window the number
of windows of pass R fully read, the rules are:

* A write is held while P - R = 2, and while P - R = 1 and its window is at or
  beyond read_window.
* Window k is readable in pass R once its owner, engine k mod N, has completed
  window k in pass R or any window of pass R + 1. An engine writes the words of
  a window in the order 4, 3, 2, 1, 0, and the window is complete when word 0
  wins its bank. The windows of one engine complete in ascending order, so a
  progress counter and a pass number per engine decide the rule.
* A bank serves one access per cycle. The read has priority, then the token
  memory's write and read (section Output stage), then the writers by lower
  engine number. Each engine has a write queue of three slots, and a
  writer that loses a bank or is held by the order rule waits there without
  blocking the others. wr_ready is low for a cycle when all three slots are
  full.

As a result a write of window k never reaches its bank before the read of word 4
of window k in the previous pass, and a read reaches its bank at least 3 cycles
after the word-0 write of its window. The reader moves to the next pass after word 4 of
window 1151, or to window 0 of the next pass when the output stage abandons the
rest of a sector after fab reset.

The readability rule is needed because the reader can take a window per 8
cycles, while four engines write one per 8 cycles in iteration 2 and the
three-engine grade one per 10.7 cycles, so the reader reaches windows that are
not yet complete. The rule that holds writes is needed because back-pressure on
llr_ready can hold the reader back for a whole sector.

The output stage's read is granted when rd_valid and rd_ready are both high,
and the data follows exactly four cycles later. rd_ready is a register that is
high only when the window of the next request is readable (one window of
look-ahead). It is low for a cycle after a sector's last word and after an
abandon. Bank and address come from the store's own reader position, and the
requests must follow it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Source
     - Logic
   * - det_clk
     - 1.000 ns
     - SoC clock unit, south edge
     - everything not listed below, and all ten macros
   * - fab_clk
     - 2.000 ns
     - det_clk divided by two outside, rising edges on det_clk's even rising
       edges
     - command port register, command parser and configuration registers, the
       fab side of the beat handover and the LLR port, ``wb_pipe``
   * - adc_clk
     - 2.2857 ns
     - AFE word clock, west edge, asynchronous to both
     - ADC input registers and the FIFO's write side
   * - scan_clk
     - 10.000 ns
     - tester, shift only
     - all scan flops in mode shift, through a ``clock_mux`` at each domain
       root

Paths between det_clk and fab_clk are ordinary single-cycle paths of det_clk in
both directions, with no synchronizer and no multicycle path. A fab_clk register
is stable for two det_clk cycles, and det logic samples it directly. A det_clk
signal that fab logic reads is held for at least two det_clk cycles as a level
or a toggle, never as a one-cycle pulse. Both ends of these paths are registers.

Between adc_clk and det_clk only the FIFO's Gray write pointer and the two
signals of its flush handshake cross, each bit through a ``sync_cell``. The
FIFO's storage flops are read in det_clk only after the synchronized write
pointer shows them, two det cycles or more after they were written.

Each domain has an active-low reset input (``adc_rst_n``, ``det_rst_n``,
``fab_rst_n``) that goes through a ``reset_sync`` in its domain. Assertion and
release therefore both reach the logic on a clock edge. All other flops use the
synchronous active-high reset of their domain, and only control flops are reset.
Clocks run during reset, and a reset input must stay low for at least four
cycles of its clock. What each reset does is given in the interface
specification, section Resets.

The synchronized det reset is registered once more on fab_clk
(``det_reset_align``), and that register resets all det_clk logic as an
ordinary single-cycle fab_clk to det_clk path. The det_clk logic thus enters and
leaves reset at the det_clk edge after a fab_clk edge. cmd_ready comes from a
copy of that register in the command parser, which samples the same signal at
the same edge and keeps the output path off the reset tree, so cmd_ready is 0
at every fab_clk edge at which the det_clk logic is in reset. fab_clk must run
during det reset.

The modes are func (``scan_mode`` = 0, ``scan_en`` = 0) and shift (both 1), set
by case analysis. ``scan_mode`` selects scan_clk at the three clock muxes, and
each clock gate takes ``scan_en`` as its test enable.

Ingest
======

FIFO and flush
--------------

The ADC port is registered at adc_clk, and each valid word is written into a
FIFO of 16 words of 24 bits in flops, with 5-bit Gray pointers. Only the write
pointer crosses into det_clk. The det side reads one word per cycle into a head
register for the framer, and at line rate the FIFO holds no more than about
four words.

Both adc reset and det reset flush the FIFO on both sides. det reset sets a
flush request that stays set until the adc side reports the flush, so the
length of the reset pulse never matters and a stopped adc_clk only delays the
flush. The adc side blocks writes while adc reset or the request is set and for
three cycles after, raises its flush report, and clears its write pointer two
adc_clk cycles after the report rises. The det side is flushing while det reset,
the request or the synchronized report is set. It reads nothing then and copies
the synchronized write pointer into its read pointer, so both sides agree on an
empty FIFO. Words that are read around a reset were written before it. They are
framed into the sector that the flush cuts, which then gives one drop beat, or
discarded.

Framing
-------

Three ADC words make two buffer words. Buffer word 2j holds
{w(3j+1)[11:0], w(3j)} and buffer word 2j+1 holds {w(3j+2), w(3j+1)[23:12]},
where w(i) is the sector's ADC word i. At a sector's first word the framer
claims group A if it is free, else group B, and captures the configuration. If
neither group is free it sends a drop token at once and discards the sector's
9,216 words.

The framer handles one event per cycle, in this order of priority: the start
of a flush, a resync, a word. A flush start cuts a filling sector (drop token)
and sets the framer discarding. A resync cuts a filling sector with one cut
token, which stands for the sector's drop beat and the resync's marker, and
otherwise sends the marker alone. During a dropped sector it also sends only the marker, because
that sector's drop token went out at its first word. A word that waits in the
same cycle as a resync belongs to the new sector. A resync taken while a flush
runs is kept, and the first word after the flush begins the sector.

Resync and configuration timing
-------------------------------

Let A be the adc_clk edge that samples a word at the port. The word is written
into the FIFO at A + 2.29 ns and then crosses the pointer synchronizer, whose
delay varies by up to 1 ns with the det_clk edge grid, by 1 ns more if a flop
resolves late, and by -0.30 to +0.55 ns of clock skew and clock-to-output. The
framer therefore takes the word between A + 4.99 and A + 7.84 ns.

A command taken at the port at fab_clk edge F enters the port register at F.
The decode works from the register, so the command changes its fab register
(resync_toggle or a configuration register) just after the next fab_clk edge,
F + 2 ns. The framer registers these fab registers directly at every det_clk
edge, so its copy shows the new value from F + 3, and it acts on that copy at
F + 4, four det_clk edges after the port took the command. Words that the
framer takes up to F + 3 see the old state and words from F + 4 on see the new
one. The resync quiet window follows from this.

* The last word of the old state must reach the framer by F + 3, which holds
  when A + 7.84 ns <= F + 3 ns, that is A <= F - 4.84 ns. With the 0.06 ns
  minimum input delay, adc_valid must be low from F - 4.78 ns.
* The first word of the new state must reach the framer at F + 4 or later,
  which holds when A + 4.99 ns > F + 3 ns, that is A > F - 1.99 ns. A word
  whose adc_valid rises at or after F is sampled no earlier than F + 1.26 ns
  (one adc_clk period less the 1.03 ns maximum input delay), so no quiet time
  is needed after F.

The design thus needs about 5 ns before the accepting edge and 0 ns after it,
and the limits of 20 ns and 10 ns in the interface specification hold with
margin.

A sector's first word captures the framer's copy of the configuration, which
gives the same timing. A command taken at F applies to every sector whose first
word is sampled after F - 1.99 ns and to none whose first word is sampled at or
before F - 4.84 ns. Only a first word in the 2.85 ns between can go either way,
against the 100 ns that the interface specification asks the sequencer to keep.

Release 2.0, and the three-engine grade up to release 2.1, have no port
register. There the fab
register changes just after F, the framer's copy shows it from F + 1 and the
framer acts at F + 2, two det_clk edges after the port. The same steps give
A <= F - 6.84 ns for the last word of the old state (adc_valid low from
F - 6.78 ns) and A > F - 3.99 ns for the first word of the new state, so about
7 ns are needed before the edge, and the configuration window lies between
6.84 and 3.99 ns before it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Derived figure
     - Release 2.1 and 3.0
     - Release 2.0 (three-engine grade up to 2.1)
   * - adc_valid low for a resync from, ns before F
     - 4.78
     - 6.78
   * - Command applies to every sector whose first word is sampled after,
       ns before F
     - 1.99
     - 3.99
   * - Command applies to no sector whose first word is sampled at or before,
       ns before F
     - 4.84
     - 6.84
   * - The framer acts on the command, det_clk edges after F
     - 4
     - 2

These figures are derived from the latencies above. The run record of release
2.1 gives the edges of the window as measured in simulation.

Output stage
============

The output stage keeps the stream-order tokens of the ingest in a queue of runs.
A run is a kind (detected sector, drop, marker or cut) and a count. A token
joins the newest run when the kinds are equal and the run is not full, and
otherwise starts a run. The reader takes the head item. A cut gives it a drop
item and then a marker item, and its run counts down after the marker. A token
that joins the head run in the cycle in which its count goes down leaves the
count as it was.

Sixteen entries in flops hold the oldest runs, with counts of 1 to 4,095. When
they are full, a token that cannot join the newest entry starts an open run in
a register, and the queue spills. While it spills, every token goes to the open
run. A token of another kind, or a run of 16 items, closes the open run into a
6-bit slot (kind and count less one) of a packed word of six slots. A sector
run closes at 15 items, because a sector slot of 16 marks an empty slot. A full
word is written to the token memory, a ring of 384 words of 36 bits in rows
1,920 to 2,047 of the LLR store's three banks (word n in bank n mod 3, row
1,920 + n / 3), which a sector's LLRs never use. While the ring and the
unpacked word are empty and the entries have room, a part word is written too,
padded with empty slots. The ring's words are read back in order whenever no
word is being unpacked, and their slots move into the entries one per cycle as
the entries drain. Once the ring, the packed word and the unpacked word are
empty, the open run moves into the entries and the queue stops spilling.

The store keeps one write and one read of the token memory pending and serves
them after the reader and ahead of the engines, so each waits at most one cycle
for its bank. A full word is therefore written within two cycles, long before
the packed word can fill again, which takes six closes. The kept slot below
needs this: a full packed word must be taken at once while the ring has room,
and an assertion checks it in simulation. A word of the ring
counts as used until its read data returns, so that a new word never reaches a
row whose old word still waits to be read.

While the ring is full, the packed word's last slot is kept for the run that a
sector's token closes. A drop, marker or cut token that would close the open
run into that slot is lost, and so is a token that closes a run while the ring
is full and the packed word holds six slots. The open run stays as it was. A
lost drop, marker or cut is reported by an assertion that warns in
simulation. At a loss the 16 entries, the 2,304 slots of the ring, five or six
slots of the packed word and the open run hold at least 2,326 runs.

A sector token is never lost, and a second assertion fails the simulation if
one is. At most three detected sectors can wait, one in each sample group and
one whose group is freed while its LLRs are still written or wait for the
reader. A sector frees its group once the engines have read its last samples,
and an engine one pass ahead of the reader is held at the reader's window
(section LLR store order), so no later sector can leave its group before the
reader has begun that one. The sector being read has already left the queue.
While the queue does not spill, a sector token joins the newest entry, takes an
entry or starts the open run. While it spills, it joins the open run if that is
a sector run, which closes only at 15 items, more than can wait. Otherwise it
closes the open run into a slot: one is free unless the packed word holds six
slots with the ring full, and the packed word reaches six slots with the ring
full only by a sector's close, after which the open run is a sector run and
every token of another kind is lost until the ring has room. So the reader
takes every detected sector, reads the LLR store's passes in the order in
which they were written, and sends every sector with its own LLRs, whatever
drop beats and markers are lost.

A run begins at the first waiting token, at each change of kind, and after
4,095 items in an entry or 16 in a slot. A cut or a drop needs a sector that
began after the resync before it, so its first valid word is sampled more than
10 ns after that resync's accepting edge and more than 20 ns before the next
one (the interface specification, section Resynchronisation). Two resyncs
around a cut or a drop are thus more than 30 ns apart, and each such run adds
at most one marker run before the next. A run of 16 markers takes at least
16 fab_clk cycles, 32 ns. Over any stretch of time T, at most T / 15 ns + 2
runs start. A token waits from its arrival until the reader takes it, and the
reader takes a sector's token as soon as it is the head and then waits for the
sector's windows. With llr_ready held high, the longest wait is that of a token
that arrives just after a sector is whole. At four engines that sector's
detection starts at once, because the one before it ended within 18,732 cycles
of its own fill (section Cycle budget), and its last beat follows its last
window about 100 cycles after the detection's 18,732, so the wait is at most
18.8 us. At three engines the detection of the sector before can run on for
24,876 - 21,065 cycles, so the wait is at most 2 x 24,876 - 21,065 + 100 cycles,
28.8 us. At most 28,800 / 15 + 2 = 1,922 runs therefore wait, against 2,326,
and no token is lost with llr_ready high, for any sequence of resyncs and resets
that keeps the quiet window. A decoder that holds llr_ready low adds its hold
to the waits, and the interface specification, section Stream order, gives the
rule that follows at the ports.

The reader takes the head entry. For a sector it reads the store in sector
order, window by window, and packs the five words of each window into four
beats in a beat FIFO of six. Beat j of a window holds the rest of word j
followed by the first j + 1 LLRs of word j + 1. A drop run or a marker run gives
one beat per count. The det side holds the next beat in a slot and signals it
with an offer toggle, and the fab side answers with a take toggle. A beat counts
as handed over once it is in the fab beat register, and the handover moves one
beat per fab_clk cycle.

After fab reset the det side removes the rest of the sector that the reset cuts
from the slot and the beat FIFO, and, if reads of that sector remain, abandons
the store reader once its reads in flight have returned. After det reset the fab side takes no more beats from the det side.
The close and replacement beats that follow both resets, and cmd_ready, are
given in the interface specification, section Resets. resync_toggle is cleared
by det reset and never by fab reset, so a fab reset cannot look like a resync,
and the framer follows the toggle while it is in reset. The framer acts on a
resync four det_clk edges after the fab_clk edge at which the port takes it
(two in release 2.0), so a resync taken at the edge at which det reset starts,
or at the edge before, would be undone by the reset. The command parser keeps
such a resync and sets resync_toggle again at the fab_clk edge at which det
reset ends, unless fab reset came in between.

Command port
------------

In release 2.0 every used command input ran from its input buffer through the
parser's opcode decode into the enables and data of 27 registers (20 tap bits,
3 spacing bits, the iteration count, resync_before, resync_kept and
resync_toggle). One input thus reached a register on several reconverging
paths, and the timing models of run R11 gave cmd_data[30] an input hold 5.70 ps
below the routed netlist's at SS. Release 2.1 adds a port register, so that
each used command input enters exactly one flop behind its input buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 8 34 38

   * - Register
     - Flops
     - Input
     - Reset
   * - ``port_opcode``
     - 4
     - cmd_data[31:28]
     - none
   * - ``port_field``
     - 20
     - cmd_data[19:0]
     - none
   * - ``port_accept``
     - 1
     - cmd_valid and cmd_ready (the accepted flag)
     - none, 0 after the first edge of fab or det reset because cmd_ready is
       then 0
   * - ``det_onset_late``
     - 1
     - the onset of det reset, one edge later
     - none

The port flops load at every fab_clk edge and have no enable, so nothing but
the input buffer and at most one hold buffer stands between a port and its
flop. The data flops need no reset, because only the accepted flag starts a
command. The decode, the configuration registers and the resync logic work
from the port register, one fab_clk cycle later than in release 2.0. cmd_ready
is unchanged (``det_ready`` and not fab reset, through its output buffer), and
the parser never holds the port back outside reset, so the register needs no
skid buffer. Release 2.1 adds these 26 flops and removes ``resync_before``,
which makes 25 more fab_clk flops.

The port takes commands at the same edges as in release 2.0, so the edges at
which a resync is kept across the start of det reset do not move. A resync is
kept when the port takes it at the onset (the fab_clk edge at which det_rst
rises) or at the edge before. These are the first two fab_clk edges after
det_rst_n falls, or the second and third if the synchronizer resolves the fall
late (the interface specification, section Commands at det reset, gives the
first edge in that case). The keep logic follows the port register, which holds
a command one edge after the port takes it, so these two resyncs reach the
parser at the onset and at the edge after it. The onset is therefore
registered once more in ``det_onset_late``. The registered resync sets
``resync_kept`` at the onset and joins it at the edge after. The copy of the
command from the edge before (``resync_before``), which release 2.0 added to
``resync_kept`` at the onset, is no longer used, because with the port
register it would hold a command taken before det_rst_n fell. A resync taken
at the port before the fall reaches the parser before the onset, acts before
the reset and is undone by it, as in release 2.0.

A command taken at the last edge before fab reset takes effect reaches the
decode at the first edge in reset. The configuration registers then take their
reset values and ignore it, while in release 2.0 they took the command and
lost it to the reset one edge later, so the outcome is the same. A resync at
that edge is still acted on, because ``resync_toggle`` follows det reset only.

The recovery after det reset does not move. cmd_ready is unchanged, and a kept
resync is given again at the fab_clk edge at which det reset ends, as in
release 2.0. The ADC words wait for the FIFO flush, whose handshake has no
command input, so the derived worst case of 30.5 ns and the 35 ns of the
interface specification stay. The testbench's reset_det run measured the same
figures on the patched RTL as in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - reset_det, after det_rst_n rises
     - Release 2.1, patched RTL
     - Release 2.0 (run R11)
     - Three-engine grade (run R12)
   * - ``det_recovery_word_ps``, first ADC word taken
     - 16,932
     - 16,932
     - 16,892
   * - ``det_recovery_command_ps``, command on offer taken
     - 5,700
     - 5,700
     - 5,700

The word figure is the sampling time of a probe word, and it differs between
the grades because their runs reach the probes at other phases of adc_clk. The
command is taken at the third fab_clk edge after the release in all three.

In release 2.1 the port register was a patch that ``make`` applied to a copy of
release 2.0's frozen RTL. Release 3.0 carries it in rtl/command_parser.sv, and
the merged sources equal release 2.1's patched copy file by file (run R15).

Floorplan
=========

Outline
-------

The ten macros cover 33,276 µm² (nine of 3,387 µm² and one of 2,793 µm²), about
three times the standard-cell area, and the macros therefore set the floorplan.
The nine tall macros and the forward-message macro stand in one row along the
north edge, and the core must be at least as wide as that row.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Width item, west to east
     - µm
   * - Nine fakeram7_2048x39 at 20.33
     - 183.0
   * - One fakeram7_256x256
     - 33.3
   * - Six pin channels at 10 (four shared by face-to-face pairs, one each for
       the two macros that stand alone)
     - 60.0
   * - Three gaps at back-to-back macro edges, 2 each
     - 6.0
   * - **Macro row**
     - **282.2**

The core area is set by the starting utilization of 53%, which counts cells and
macros over the core at the floorplan, and the core is square because that is
wider than the macro row. At four engines the synthesized netlist has
12,511.1 µm² of standard cells and 33,275.8 µm² of memories, which need
86,390 µm² at 53%, a square of 293.9 µm. The outline of release 2.0 is a core
of 293.76 x 293.76 µm (1,088 rows of 5,440 sites) in a die of
295.92 x 295.92 µm, with a margin of 1.08 µm. The die of 87,569 µm² is the
largest that the sign-off limits allow, and the floorplan takes the outline from
the flow's settings, so that a netlist change keeps it. The flow widens each
channel to 11.88 µm to fill the width. The logic band below the 166.6 µm macro
row is about 127 µm tall, about 8.6 µm taller than at three engines, and the
cells fill about a third of it. The low density leaves room for hold cells, the
clock trees and the engines' placement regions.

The three-engine grade keeps the outline of release 1.x, which was fixed at that
release's RTL freeze from the 9,839 µm² of cells of its first placement. Its
core is 285.12 x 285.12 µm in a die of 287.28 x 287.28 µm (82,530 µm²), and
its channels are 10.48 µm wide.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - Four engines
     - Three-engine grade
   * - Synthesized standard cells (run R10)
     - 92,072, of which 22,222 registers
     - 71,766, of which 17,581 registers
   * - Core width x height, µm
     - 293.76 x 293.76
     - 285.12 x 285.12
   * - Die width x height, µm
     - 295.92 x 295.92, 87,569 µm²
     - 287.28 x 287.28, 82,530 µm²
   * - Cells and memories at the floorplan, µm²
     - 12,511.1 and 33,275.8 (run R11)
     -
   * - Utilization at the floorplan
     - 53.06% (run R11)
     - 53.08% (run R12)

The project's own floorplan check holds the utilization within 53.0 ± 0.5% and
read 53.1% at four engines (run R11).

Macro placement
---------------

West to east the row holds sample groups A and B, the forward-message macro and
the LLR store, following the data from the ADC on the west to the decoder on the
east. The macros stand in face-to-face pairs, R180 on the left and MX on the
right, with both pin edges facing one shared channel of about 12 µm. In these
orientations the clock, address and enable pins sit at the macro's south end
next to the logic band, the write data lies above them, and the read data leaves
from the north end, up to 166 µm away. The forward-message macro and the third
LLR bank stand alone in MX, each with a channel of its own on its west side. The
forward-message macro sits at the south of its slot, and the pocket above it and
its channel, about 45 by 81 µm, holds ``wb_pipe/u_stage1`` right behind the
wb_in pins. ``wb_pipe/u_stage2`` sits at the south edge directly below, beside
the wb_out pins.

In the logic band, from west to east, you place the ingest at the ADC pins, the
sample fetch below the channels of the sample macros, the engines in order below
groups A and B, the smoother below the forward-message macro, the LLR arbiter
below the LLR store, and the output stage and command parser at the east pins.
Each engine gets a placement region of its own to keep its ACS loops compact.

The engine slices stand in engine order, engine 0 in the west, east of an
ingest strip of 8 µm, and all of them must end west of the write-back corridor
at 162.70 µm. The sample grant into each engine's window fetch is combinational
from the macro arbiters, and an engine east of the corridor would carry about
100 µm more wire on that path within the det_clk cycle. Each slice is as tall
as the band below the sample fetch strip and as wide as its engine's cell area
after scan replacement needs at a density of 0.65. At four engines an engine
holds about 2,756 µm² after scan (2,444 µm² before), which gives four slices of
38.0 x 112.1 µm from 9.1 to 161.1 µm (run R11). With the ingest strip at 10 µm
the slices came out 0.44 µm past the corridor, and the strip is therefore 8 µm.
In the floorplan trial of run R10 the local density in the slices was 66.8 to
67.9% after placement and the clock tree, and the densest 10 µm bin held 75.6%.
On the routed layout the worst fetch-grant path at SS has +127.3, +125.0,
+150.4 and +156.0 ps of slack in engines 0 to 3 (run R11).

The write-back stages get regions of their own in the corridor. Stage 1 fills
the pocket, and stage 2 is as tall as its cell area after scan replacement needs
at a density of 0.4.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - x, µm
     - y, µm
     - Cells
   * - engine0 to engine3
     - 9.1 to 161.1, 38.0 each
     - 1.1 to 113.2
     - ``g_engine[n].u_trellis_engine``
   * - wb_stage1
     - 162.7 to 207.8
     - 213.4 to 294.8
     - ``wb_pipe/u_stage1``
   * - wb_stage2
     - 162.7 to 207.8
     - 1.1 to 8.4
     - ``wb_pipe/u_stage2``

The floorplan stops with an error if the engine slices pass the corridor or a
region overlaps another region or a memory. The CI floorplan check reads the
regions of the placed design and fails on overlapping regions, an engine region
past the corridor or out of order, or a design without regions. It was seen
failing on tests/cases/own_checks/regions_overlap.def.

In the three-engine grade the slices are 41.6, 41.2 and 41.2 µm wide (engine
regions from 9.1 to 50.7, 50.7 to 91.9 and 91.9 to 133.1 µm, and from 1.1 to
104.6 µm in y), and they end at 133.1 µm (run R12).

Long interfaces
---------------

A unit-to-unit net that crosses more than about 150 µm of the floorplan gets one
more register stage. In this floorplan that applies to the tokens from the
ingest to the output stage and to the configuration and resync signals in the
other direction (about 270 µm), to the LLR writes from the engines to the store
(up to about 250 µm), and to the statistics from the western engines to the
smoother (up to about 180 µm). These stages add latency only. The RTL as built
has none of them yet, and each of these interfaces is registered at both ends
only. Whether a stage is needed follows from timing after placement. One more
stage on the resync and configuration path would move the framer's switch one
det_clk cycle later and keep the margins derived in section Ingest. The
write-back bus is the exception, because its two stages are fixed. Its middle
segment of up to 265 µm has the whole 2 ns fab_clk period.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Edge
     - Layers
     - Pins
     - Room
   * - West
     - M4, M6
     - adc_data, adc_valid, adc_clk, adc_rst_n (27)
     - beside the ingest in the logic band
   * - East
     - M4, M6
     - ``cmd_*``, ``llr_*``, fab_rst_n (79)
     - beside the output stage in the logic band
   * - North
     - M5, M7
     - wb_in (264)
     - above the pocket, where 40 µm of edge hold 833 M5 and 625 M7 tracks
   * - South
     - M5, M7
     - wb_out (264) below the pocket, scan_clk, det_clk and fab_clk side by
       side at the centre, det_rst_n, the other scan ports (19)
     - wb_out over the corridor (162.70 to 207.83 µm), the clocks at 146.45,
       147.47 and 148.50 µm on M7, the rest from 1.08 to 160.70 µm

The three clock pins start side by side at the middle of the south edge, in
the order scan_clk, det_clk, fab_clk from the west, because the three root clock
muxes stand there (see Clock trees). Before release 2.0 the pin placer put
scan_clk among the other south pins, at about 135 µm. adc_clk stays on the west
edge with the ADC data.

Signals and supplies stay at or below M7. Cell rails run on M1 and M2, with
straps on M5 and M6 and M7 straps over the whole block as its supply pins. Over
the macros the M5 straps land on the macros' M4 supply stripes, since the macros
block M1 to M4 and leave M5 and above free.

Spare cells
-----------

Release 3.1 sets groups of spare cells into the base layout, so that a later
fix of the function can be made by changing metal and via layers alone (section
Metal-only ECO). The RTL and the netlist from synthesis are those of release 3.0
(81,608 standard cells in run R18), and so are the outline, the pins and the
macro places.

The spares are created by the flow stage 3_1_spares, after global placement and
before detailed placement, so that legalization, the clock trees and routing
see them. The name of each spare begins with the prefix FIRM (SPARE_PREFIX in
the flow's settings), and each spare is placed FIRM, so that no later placement
step moves it. The ties and the combinational spares are dont_touch, so that no
repair step resizes or removes them. The spare flops are not dont_touch,
because a dont_touch flop stops the tree builder. Instead, the steps that walk
registers skip the prefix:

* the tree script, where it buffers a register clock that has no tree,
* the CI floorplan check, where it counts the flops on the chains,
* the scan shift simulation,
* the CI equivalence job, which drops the spares from its copy of the placed
  netlist because their outputs load nothing,
* the check for unclocked endpoints.

The scan chains are stitched inside global placement, before the spares exist,
and the stitch therefore needs no exception.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 40 14 46

   * - Cell
     - Count
     - Use in a fix
   * - ``SDFHx1_ASAP7_75t_R``
     - 4
     - new registers, in the design's scan flop cell
   * - ``BUFx16f_ASAP7_75t_L``
     - 1
     - a clock leaf for spare flops, in the leaf buffer cell of the trees
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - drive or hold delay, in the hold repair's buffer cell
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inversion
   * - ``NAND2xp5``, ``NOR2xp67``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``
       and ``XOR2xp5``, all ``_ASAP7_75t_R``
     - 1 each
     - logic
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-input multiplexer
   * - ``TIELOx1_ASAP7_75t_R``
     - 5
     - ties for the 40 inputs of the other cells
   * - **Group**
     - **15 and 5 ties**
     - two adjacent rows of 5.184 µm

Four of the 15 usable cells are flops, because registers were about a quarter
of release 2.1's fix (26 flops of 94 cells, run R13). The leaf buffer is the LVT
cell that drives the leaves of the trees, so that a spare flop can join a clock
leaf as release 2.1's new flops did. The other cells are RVT, and a group holds
no clock gate and no SLVT cell. A group stands in two adjacent rows, so that a
fix reaches all of its cells on short wires. The three-engine grade's group
holds three flops and no AOI22, 13 usable cells and 4 ties (section Count and
placement gives the reason).

Each input of a spare is tied low to a TIELO cell of its own group, the clock,
scan enable, scan input and data inputs of the flops included. A tie takes at
most 8 inputs. The kit's TIELO has no load limit of its own and the constraints
set none, so the number of inputs is the limit that a check can count. The 40
inputs of a group take 5 ties. The outputs of the spares are unloaded.

Count and placement
-------------------

A fix is made where its logic is, so the groups are placed to have each logic
cell within 20 µm of one after global placement (Manhattan, centre to centre).
The rows of the logic band (293.76 by 126.1 µm) and of the write-back pocket
(45.1 by 81.5 µm) cover about 40,700 µm². On a square grid of 20 µm pitch a
group serves 400 µm², which takes about 120 groups with the edges. On a
diagonal lattice, the points of that grid whose column and row indices have an
even sum, a group serves a diamond of 2 x 20² = 800 µm², so about 51 groups
cover the rows and about 60 with the edges. That lattice is the floor. The
engines hold three quarters of the cells from synthesis (4 x 15,283 of 81,608,
run R20), and their slices get more groups by cell count.

The logic does not fill the band, and its east end holds few cells after
global placement at either grade. The repair steps after the spare stage still
place buffers there, in any row. The lattice therefore keeps every point that
has a free place within half a step, also where global placement left the rows
empty. Two rules that left points out failed on such buffers. Keeping only the
points with a cell still farther than 20 µm from every group left repair
buffers at the edge of the logic 30.86 µm (four engines) and 26.92 µm (three
engines) from a group on the final layout (run R25). Leaving out the points
with no logic cell or region row within 40 µm left a setup-repair inverter in
the empty rows east of the engines 31.29 µm from a group (run R33). The whole
lattice takes five groups more, so the engine slices get a group for each
2,000 of their cells in place of 1,750, which keeps the share of spare cells
within 1.6%.

The repair steps after the spare stage add buffers, and in a placement region
they place them anywhere in its rows, also where global placement left the rows
empty. In run R24 eight such buffers at the top of the write-back pocket lay
23.52 µm from a group. The stage therefore holds every row of a placement region
to the same 20 µm as the logic cells, by points every micron along every fourth
row (1.08 µm apart).

The number of groups follows the area that the logic covers, because the reach
must hold over all of it, while the capacity for fixes follows the number of
cells. The three-engine grade covers nearly the same area as the four-engine
grade (a band of 285.12 by 117.2 µm against 293.76 by 125.8 µm, and the same
pocket) with 79% of its cells (66,011 against 83,196, runs R38 and R37). Its 77
groups with 15 usable cells each would hold 1.75% of its cells, above the
plan's 1.3 to 1.6%. Its group therefore holds 13 usable cells, one flop and the
AOI22 fewer, and 4 ties for its 32 inputs. That gives 1.52% of its cells, as
the four-engine grade's 1.53%, and three of its 13 cells are still flops.

The spare stage finds the rows, the placement regions and the memories by query
and places the groups in four steps:

1. The diagonal lattice. Its lines run along the lower and upper edges of the
   logic band and go on upward at the same step into the pocket, and its
   columns run along the sides of the core. A point with no free place within
   half a step stands over a memory and is left to the next step, and every
   other point gets a group.
2. A group for each logic cell or region row that is still more than 20 µm
   from a group. The group goes where it brings the most of those points within
   20 µm, among the places within 10 µm of the farthest one.
3. One group for each 2,000 cells of an engine slice, each placed where the
   slice's cells lie farthest from a group.
4. At least one group in each placement region and in each unit without a
   region of its own (the ingest, the sample buffer, the smoother, the LLR
   store and the output stage).

Groups keep 1 µm from the core's edge, where the pins and their buffers stand,
4 µm from the memories, whose inputs take hold buffers beside their pins, and 2
sites from the tap cells.

.. list-table:: Spare groups on the global placement of each grade (runs R37 and R38)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Step
     - Rule
     - Four engines
     - Three engines
   * - Lattice
     - lines 17.97 µm (four engines) and 19.53 µm (three) apart, columns
       19.58 and 19.01 µm apart, every point with a free place within half a
       step
     - 69
     - 60
   * - Reach
     - each logic cell and region row within 20 µm
     - 8
     - 12
   * - Engine slices
     - a group for each 2,000 cells, so 8 in each slice of about 15,700
       cells
     - 8
     - 5
   * - Regions and units
     - each already held a group
     - 0
     - 0
   * - **Total**
     -
     - **85**
     - **77**
   * - Usable spares
     - share of the cells from synthesis
     - 1,275, 1.53% of 83,196
     - 1,001, 1.52% of 66,011

The band and the core are divided into whole steps, so the steps come out below
the 20 µm pitch, and diagonal neighbours on the lattice stand about 26.6 µm
apart instead of 28.3 µm.

The stage counts a group for the unit that has the most of the cells to which
that group is the nearest one.

.. list-table:: Groups by unit on the four-engine global placement (run R25)
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Groups
   * - ``g_engine[0]`` to ``g_engine[3]``
     - 14, 9, 9 and 11
   * - ``u_sample_buffer``
     - 7
   * - ``u_output_stage``
     - 6
   * - ``u_offset_smoother``
     - 5
   * - ``u_wb_pipe``
     - 5
   * - ``u_llr_store``
     - 3
   * - ``u_ingest``
     - 1
   * - cells of the top module
     - 5
   * - the nearest group of no logic cell
     - 10
   * - **Total**
     - **85**

The 10 groups without a unit are the nearest group of no logic cell after
global placement. Each is a lattice point whose cells all lie nearer to another
group, or a group set for region rows.

.. list-table:: Spare figures on the four-engine global placement (run R25)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run R25
     - Plan
   * - Groups
     - 85
     - about 80 to 95
   * - Usable spares, share of the cells from synthesis
     - 1,275, 1.56% of 81,608
     - 1.3 to 1.6%
   * - Ties
     - 425
     -
   * - Spare cells with their ties, area
     - 1,700, 237.9 µm²
     -
   * - Largest distance from a logic cell to a group, after global placement
     - 19.96 µm
     - 20 µm
   * - Largest distance from a region row to a group, after global placement
     - 19.68 µm
     - 20 µm

The floorplan's DEF does not hold the spares, so the CI floorplan check adds
the spares of the placed design to the cells and memories at the floorplan. It
holds the starting utilization in the frozen outline to at most 53.5%, and
release 3.0 had 52.2% without spares (run R18).

The own spare check (``make own-spares``) judges the spares on the final DEF
and netlist. It reads the placement regions from the floorplan's DEF, because
the tree script removes them before the trees are built.

.. list-table:: Items of the own spare check
   :header-rows: 1
   :widths: 30 42 28

   * - Item
     - Judges
     - Limit
   * - spare_cells_by_type
     - the cells of each group by type
     - as in the group table
   * - spare_groups
     - the groups in each region and in each unit without a region
     - at least one
   * - spare_reach_um
     - the largest distance from a logic cell to its nearest group
       (Manhattan, centre to centre)
     - 21 µm (SPARE_REACH)
   * - spare_ties
     - each spare input on a tie of its group, with no cell between
     - the tie rule above
   * - spare_outputs_unloaded
     - the loads of the spare outputs
     - none
   * - spare_nets_isolated
     - the nets on spare pins
     - none shared with another cell or a port, so no spare is on a clock,
       scan or reset net
   * - spare_places
     - the place of each spare
     - where the spare stage created it
   * - spare_netlist
     - the cell and the pin nets of each spare in the final netlist
     - as in the final DEF
   * - spare_share_pct
     - the usable spares as a share of the cells from synthesis
     - 1.3 to 1.6%
   * - spare_used
     - the spares that a fix names as taken, each off its tie
     - none in this release

The distance limit is 1 µm above the stage's aim, because legalization and the
trees move cells after the spares are placed. The check must fail on each of
these bad inputs: a spare input left floating, a spare input behind a buffer, a
spare moved, a region without a group, a tie with too many inputs and a spare
named as taken while still on its tie. Its figures on the release build of
3.1 (run R23) are given in the Tautog-ITD release notes, section Release 3.1.

Metal-only ECO
--------------

A metal-only fix starts from the final DEF of a release build and changes
wiring only. The port's LLR range of section LLRs is such a fix, made first in
release 3.3 on release 3.2's base and made again on the new bases of releases
3.4 and 3.5. make rebuilds the base from the sources and compares its final DEF with
the checksum in eco/base_def.sha256, that of the base on which the fix was
tried (run R36), before the fix is applied, and it stops on a difference,
because the fix's wiring fits only that base's layers.

.. list-table:: Layers in a metal-only fix
   :header-rows: 1
   :widths: 50 50

   * - Layers and objects
     - In a fix
   * - Signal wires and vias from M1 to M7, outside the cells' own shapes
     - may change
   * - All layers of the cells, their own shapes on M1 included
     - unchanged
   * - The place of each cell, fill included
     - unchanged
   * - Pins, outline and supply grid
     - unchanged

You build a fix from the spares of the groups nearest to the logic that it
changes:

1. Map the fix's logic onto spare gates. The AO22 serves as a two-input
   multiplexer, and the BUFx2 and the inverters serve for drive and hold.
2. Free each spare input that the fix uses from its tie by cutting the tie
   net's connection to that pin. The tie stays, and the inputs of the spares
   that the fix does not use stay on it.
3. Clock a spare flop through the BUFx16f of its group. The buffer's input
   joins the input net of the nearest ungated leaf buffer of the flop's clock,
   and its output drives the flop's CLK pin. The buffer is then a leaf of its
   own at the depth of its neighbours, and the existing leaf keeps its load, as
   with the buffer that release 2.1's fix added. A gated leaf is not used,
   because its gate's enable belongs to its bank.
4. Connect the flop's SE pin to scan_en, and splice its SI and QN pins into the
   nearest chain of the same clock, between two neighbouring flops, as release
   2.1 stitched its new flops into chain 6. Its D pin takes the fix's logic.
5. Route the changed nets, with the other nets held where that works.

The fixed design is signed off with its own sign-off configuration and the
specification's limits. The RTL change stands as a patch that make applies to a
copy, and the equivalence check compares the fixed netlist with the synthesis
of the patched RTL.

Fix of the LLR range
~~~~~~~~~~~~~~~~~~~~

The rule of section LLRs could go on the det_clk slot register of the handover
(slot_beat, loaded from the beat FIFO) or on the fab_clk beat register of the
port (beat_data, loaded from the offered beat). Both have load enables and no
reset. Release 3.3 put the fix on beat_data, which had the larger setup slack
at SS into bit 5i of the eight fields, as it had in releases 3.4 and 3.5. In
the base's sign-off of release 3.6 (run R41) the order turned: +376.0 ps at
slot_beat and +351.9 ps at beat_data (release 3.5, run R37: +303.0 and
+343.9 ps). The fix stays on beat_data, whose patches, recipes and function
checks it has, because its paths keep +226.8 ps of setup at SS and +44.6 ps of
hold at FF after the fix. The patched RTL applies the rule to the offered beat in the
branch that loads it, ahead of the hold term, which is exactly where the gates
go. Placed anywhere else, the two designs would differ for a held value of
10000.

In the netlist the next-state gate of each bit k of beat_data takes the offered
bit s_k (k from 1 to 39) as the output of an inverter on slot_beat's QN, and it
takes bit 0 from the multiplexer of replacement beats. The fix moves that one
input of the gate of bit 5i to the field's new value. Each field is built from
four or five spare gates by one of three recipes:

.. list-table:: Recipes of the fix (field bits s4 to s0, ~ for a QN net)
   :header-rows: 1
   :widths: 10 14 50 26

   * - Recipe
     - Fields
     - Gates
     - New bit 0 of the field
   * - A
     - 1, 3, 5, 7
     - u = NOR(s3, s2), y = NAND2(u, ~s1), z = INV(s0), OAI21(~s4, y, z)
     - s0 + s4 ~s3 ~s2 ~s1
   * - B
     - 2, 4, 6
     - u = NOR(s3, s2), w = INV(u), n = NOR(w, s1), AO22(s4, n, s0, s0)
     - s0 + s4 ~s3 ~s2 ~s1
   * - C
     - 0
     - t = NOR(~s4, front_pending), u, w and n as in B, AO22(t, n, b0, b0)
     - b0 + t ~s3 ~s2 ~s1

A NOR is a NOR2, an AOI21 with A1 and A2 joined, or an AOI22 with its inputs
joined in pairs. Field 0 takes a fifth gate because during a replacement beat
(front_pending set) its loaded bit b0 is the marker and the slot's bits are not
loaded, so the term must be held off. A group holds one OAI21 and one AO22, so
it serves two fields. The eight fields need 13 NORs where four groups hold 12,
so the fix takes 33 gates from five groups: 32 from the four groups nearest to
the register (54, 63, 70 and 71), within 40.1 µm of the register's gate, and one
NOR, an AOI21 of group 53, 57.6 µm away (run R37). Repair may put buffers on the nets that the fix
follows, so the script follows each back over them. The inverter of recipe A keeps the old inverter of s0 loaded.
The fix takes no flop, so the clock trees and the scan chains do not change.

The fix's configuration, signoff/itd_metal_eco.toml, holds the following
[frozen] table and goals, beside every goal of the base.

.. list-table:: Frozen table and goals of the fix
   :header-rows: 1
   :widths: 36 64

   * - Setting
     - Value
   * - start
     - the base's final DEF, as make rebuilds it
   * - keep
     - ports, pins, pin_order, outline, placement, base_layers and clock_tree
   * - cells_added, cells_removed, cells_resized, cells_moved
     - at most 0 each
   * - nets_rerouted
     - at most 100
   * - spares used
     - counted by the own spare check

The net bound was written before the fix's first sign-off run and is not raised
after it. It holds the 91 nets whose pins the fix changes (33 new nets of the
spare gates, 41 nets that gain or lose a pin and 17 tie nets that the taken
spares leave) and 9 for neighbours that the router moves, a tenth of those. The
trial routes on scratch copies of R27's and R32's bases each moved 4. The fix lists the
spares that it takes, one name a line, and gives the list to the own spare
check as OWN_USED_SPARES. The check counts them as used, fails on a listed
spare that is still on its tie, and judges its tie, load and isolation items on
the spares that the fix leaves unused. The places of all spares stay judged.

Power and power grid
====================

The plan's estimate is for TT, 0.7 V and 1.0 GHz at four engines. The macro
figures are those that the requirements fix, and the cell figures rest on the
kit's TT library (about 1 fJ of internal clock energy per flop per cycle,
0.47 fF of clock pin) with the flop's share of the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Consumer
     - Basis
     - mW
   * - Nine fakeram7_2048x39
     - 3 mW each
     - 27
   * - One fakeram7_256x256
     - 6 mW
     - 6
   * - About 18,000 flops with the clock tree
     - about 2 fJ per flop per cycle
     - 36
   * - About 40,000 other cells
     - 15% activity, about 1 fJ per toggle
     - 6
   * - **Total**
     - about 107 mA from 0.7 V
     - **75**

The 42 mW of cells spread over a logic band of about 32,000 µm² give a mean of
1.9 µA/µm². The engines hold most of the cells in about half the band, and the
grid is therefore sized for 3 µA/µm², which also covers the densest macro (the
fakeram7_256x256 at 3.1 µA/µm²). The specification's static drop limit is 2% per
rail, 14 mV at 0.7 V. The M7 straps are the block's supply pins and the chip
feeds them along their length. They are taken as the source, and the drop in the
chip's grid is the chip level's share. A strap with resistance r per µm that
collects a current i per µm between feeds at pitch p drops i r p² / 8 at its
midpoint. The resistances are the kit's per-length values scaled to the strap
width.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 16 18

   * - Layer
     - Use
     - Width, µm
     - Pitch, µm
     - Resistance, Ω/µm
     - Drop at 3 µA/µm², mV
   * - M1 and M2
     - rails, one VDD rail per 0.54 µm
     - 0.018
     - 0.54
     - 27.9 together
     - 0.2 (feeds at 5.4)
   * - M5
     - vertical straps, VDD and VSS, also over the macros
     - 0.12
     - 5.4
     - 3.86
     - 0.9 (feeds at 10.8)
   * - M6
     - horizontal straps
     - 0.288
     - 10.8
     - 1.32
     - 2.5 (feeds at 21.6)
   * - M7
     - vertical straps, supply pins
     - 0.544
     - 21.6
     -
     - source
   * - Vias
     - rail to M5, M5 to M6, M6 to M7
     -
     -
     -
     - 2.5
   * - **Total**
     -
     -
     -
     -
     - **6.1 of 14**

The M5 straps were first planned at a pitch of 10.8 µm, where the flow's static
analysis found 2.13% at a corner of the pocket, and they are therefore at a
pitch of 5.4 µm, over the macros too. The vias between M6 and M7 are placed at a
cut pitch of 0.08 µm. The pitches are multiples of the 0.27 µm row and the
0.054 µm site.

The sign-off power and IR checks read the routed block with the activity of
the workload run at TT, with the supplies ideal at the M7 pin shapes (13 of VDD
and 14 of VSS). The grid keeps the pitches above on the larger outline of
release 2.0, and the static drop of every release since stays within the limit
of 2% (the Tautog-ITD release notes give each release's power and drop). The
memories' power is the figure that the requirements state, so both results are
estimates.

Clock gating
------------

In release 2.1 (run R14) the block draws 107.59 mW at TT on the workload run.
The memories take 60.15 mW of it (their Liberty power and the stated 3 and
6 mW), the clock network 10.33 mW, the flops 27.50 mW and the other cells
9.61 mW (run R15). Most of the flops' share is the internal energy of their
clock pins, which every register pays at every edge of its domain whether it
loads or not, because an enabled register is a flop behind a load-enable mux.

Release 3.0 gates the enabled register banks that load in few cycles. An
integrated clock gate drives the bank's flops directly as their leaf driver,
and in a cycle in which the bank does not load it stops the flop's clock pin
energy and its share of the leaf wire, 1.394 fJ a flop and cycle at TT. The
tree above the gate and the gate itself still toggle. A bank is gated when it
loads in at most about 6% of its clock's cycles on the workload run, a gate
covers at least 6 flops, and its enable has the slack of the gating check at
SS. Banks enabled by ``advance`` alone load in 99% of cycles and save nothing.
The flow's settings name the banks (CLOCK_GATED_BANKS) and the registers that
are never gated (CLOCK_GATE_EXCLUDED).

.. list-table:: Gated banks, per engine
   :header-rows: 1
   :widths: 34 16 28 11 11

   * - Bank
     - Flops
     - Gates
     - Load fraction
     - Enable slack, R14 (ps)
   * - ``u_metric_store.entries``
     - 2,016 (63 bits x 32 entries)
     - two an entry
     - 0.0310
     - 192.3
   * - ``u_sample_store.entries``
     - 192 (6 bits x 32 entries)
     - one an entry
     - 0.0310
     - 269.0
   * - ``u_window_fetch.u_*_stream.commands``
     - 68
     - one an entry
     - 0.0109
     - 174.6
   * - ``forward_command``, ``forward_levels``, ``backward_command``,
       ``backward_levels``
     - 218 of 240
     - up to 24 flops a gate
     - 0.0309
     - 219.2
   * - ``backward_start``
     - 80
     - up to 24 flops a gate
     - 0.0309
     - 214.0
   * - ``llr_wr_*``
     - 51
     - up to 24 flops a gate
     - 0.0547
     - 299.5
   * - ``tail_*``
     - 35
     - up to 24 flops a gate
     - 0.0219
     - 301.7
   * - ``st_sum``
     - 11
     - one
     - 0.0109
     - 179.6

Over the four engines synthesis puts 608 gates over 11,541 flops, the 8,064
metric-store flops among them, three gates of 21 flops on each 63-bit metric
entry. The load fraction is the share of det_clk cycles
in which one entry or bank loads (``scripts/bank_loads.sh``), and the enable
slack is the worst setup slack at SS in run R14 into the bank's load-enable
mux select (``scripts/enable_slack.tcl``). Run R15 gives the whole bank table.

Some banks were selected by the same rule but are left without gates, because
synthesis judged their enables late or untimed or took no enable there. They
stay flops with load-enable muxes:

* the window fetch buffers (``u_window_fetch.u_*_stream.buffer_data`` and
  ``buffer_layout``) and the command queue (``queue``), 454 bits per engine
  with enables that synthesis reports as late or untimed,
* the ADC FIFO storage, the detect sequencer's ``win_cmd``, the LLR writer
  queues and the beat FIFO storage, where synthesis took no enable.

.. list-table:: Registers that are never gated
   :header-rows: 1
   :widths: 36 64

   * - Registers
     - Reason
   * - ADC port register (``u_ingest/u_adc_fifo.port_*``)
     - The port budgets count from the mean clock arrival at the registers.
       A gate would clock the port register about 12 ps late against that
       mean, and the register loads at every adc_clk edge of a transfer.
   * - Command port register (``u_output_stage/u_command_parser.port_*``)
     - as the ADC port register, on the 1,150 ps command input budget
   * - LLR beat port registers (``u_output_stage/u_port.*``)
     - as the ADC port register, on the 950 ps output budget and the 38 ps of
       output hold at FF
   * - Both write-back stages (``u_wb_pipe/*``)
     - They load at every fab_clk edge and have 20 ps of minimum port delay.
   * - Synchronizer and reset-synchronizer flops
     - They must sample at every edge of their clock, and an enable ahead of
       them would not be covered by the crossing checks.
   * - The smoother's registers (``u_offset_smoother/*``)
     - They already sit behind the smoother's own instantiated gate. A gate
       inferred behind it would put them two gates deep, at least 368 ps of
       insertion at SS against 350 ps.

Synthesis infers every gate as ``ICGx5_ASAP7_75t_L``, with at most 24 flops a
gate (CLOCK_GATE_MAX_BITS). At 32 flops a gate the first gated layout broke the
60 ps clock slew limit at TT on 53 metric-store flops (run R16). Placement sets each gate at the centre of its flops
and sizes it by their count within the same LVT family (CLOCK_GATE_SIZES).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Flops on the gate
     - Cell
   * - up to 8
     - ``ICGx2_ASAP7_75t_L``
   * - 9 to 16
     - ``ICGx4_ASAP7_75t_L``
   * - 17 to 24
     - ``ICGx5_ASAP7_75t_L``

The flops stay RVT. Every other LVT sequential cell, the DC gates and the RVT
gates are on the dont-use list of synthesis. The smoother's gate stays behind
the ``clock_gate`` wrapper. Synthesis maps it to ``ICGx1_ASAP7_75t_R``, and the
layout's repair may resize it, and any inferred gate, within the LVT ICGx1 to
ICGx5 family.

The gate's clock leads its flops by the gate's own delay, and its enable setup
is longer than a flop's D setup, so an enable loses against the load-enable mux
it replaces. The gating need is the gate's delay plus its enable setup less the
flop's setup, at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``ICGx5_ASAP7_75t_L`` at 32 flops, SS
     - ps
   * - Clock to gated clock at 18.3 fF (0.572 fF a flop)
     - 48.5
   * - Enable setup
     - 54.5
   * - Less the D setup of ``SDFHx1_ASAP7_75t_R``
     - -32.9
   * - **Gating need**
     - **70.2**

Every gated bank had at least 174.6 ps of enable slack in run R14, so no enable
is registered earlier in the RTL. The DC gates match the leaf buffer better
but need 91 to 112 ps. The slack check at SS includes the gating checks on the
gated netlist, because synthesis restructures the enable logic.

The estimate of run R15 puts the saving of the gated banks at 13.7 mW, the
energy below each gate in its idle cycles less the gates' own clock energy, of
which the metric stores give 10.5 mW. With 3.1 mW kept for the tree above the
gates, the enable logic and hold repair, the goal on the block's power is at
most 97.0 mW at TT on the workload run. It was set before the first gated
layout and is not raised.

Timing and hold plan
====================

Setup is met at SS, 0.63 V, 100 °C with 5% OCV. Hold is met at SS, TT and FF in
both modes. The macros have a typical-only timing view. Figures that rest on
them are estimates, and the constraints derate the macros by 10% on top of the
5% OCV, which the budgets below apply to their 218 ps clock-to-output. The
block is flat and needs no budgets between levels.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Path
     - Clocks
     - Budget at SS
     - Plan and hold
   * - ACS recursion (two-way add-compare-select on 10-bit modulo metrics)
     - det_clk
     - about 900 ps after uncertainty, setup and OCV
     - about 450 ps
   * - Macro read into the logic band
     - det_clk
     - about 900 ps
     - 240 ps of macro and up to 166 µm of wire, about 400 ps
   * - Register to macro input
     - det_clk
     - about 850 ps after the 50 ps setup
     - 50 ps hold plus 8 ps at all corners, delay cells at the pins
   * - det_clk to fab_clk and back
     - single cycle of det_clk
     - about 900 ps
     - hold at FF covers the difference of the tree means, up to 40 ps
   * - FIFO write pointer and storage, flush request and report
     - adc_clk to det_clk and back
     - max delay of one det_clk period
     - hold cut, no other path
   * - ADC inputs
     - adc_clk
     - 2,285.7 - 1,030 - 70 = 1,186 ps
     - registers at the west pins, 60 ps minimum input delay
   * - cmd_data, cmd_valid, llr_ready
     - fab_clk
     - 2,000 - 800 - 50 = 1,150 ps
     - registers at the east pins, 40 ps minimum
   * - ``llr_*``, cmd_ready
     - fab_clk
     - 2,000 - 1,000 - 50 = 950 ps from the register
     - 30 ps hold at the decoder, so at least 38 ps at FF
   * - wb_in to stage 1
     - fab_clk
     - 2,000 - 700 - 50 = 1,250 ps
     - stage 1 in the pocket, 20 ps minimum
   * - Stage 1 to stage 2
     - fab_clk
     - about 1,900 ps
     - up to 265 µm of buffered wire, about 400 ps
   * - Stage 2 to wb_out
     - fab_clk
     - 1,250 ps
     - 20 ps minimum output delay
   * - Scan shift
     - scan_clk
     - 10 ns
     - hold at FF along the chains

The port budgets count from the mean clock arrival at the registers. The setup
uncertainties are 30 ps on det_clk, 50 ps on fab_clk and 70 ps on adc_clk, and
the hold uncertainty is 8 ps.

The sign-off of run R11 timed the routed block with extracted wires and 5% OCV.
TNS is 0 in both modes, and the port skew checks pass. Its worst slacks per
mode and corner are given in the Tautog-ITD release notes, section Release 2.0.
The worst setup path runs inside engine 3, from its ``step[4]`` to
``u_warm_branch.metrics[43]``. The worst output hold at FF is +35.8 ps on
llr_data[17].

Clock trees
-----------

The det_clk and fab_clk trees start side by side at the south edge and are built
alike from LVT clock buffers and inverters, with clock wires on M5 and above. An
RVT tree of this size would take about 370 ps against the 350 ps limit. Macro
clock pins hang on the register tree at the latency of the flops, not ahead of
it. Flops are RVT.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at SS
     - Target
     - Limit
   * - Insertion delay
     - under 300 ps
     - 350 ps
   * - Skew in each domain
     - under 60 ps
     - 80 ps
   * - Difference of the det_clk and fab_clk means
     - under 25 ps
     - 40 ps

The three root clock muxes stand at the middle of the south edge. The det_clk
and fab_clk muxes stand beside their pins, and the adc_clk mux stands west of
the det_clk mux, beside the scan_clk pin. adc_clk reaches its mux from its port
buffer at the west pin over about 140 µm of wire, which lies on its path in
func only. The trees are matched in two steps. In func the fab_clk and adc_clk
roots are buffered until their mean arrival at SS lies within 10 ps of
det_clk's. In shift, buffers on the scan_clk input of the adc_clk mux then match
the adc_clk registers to det_clk. Each mean is taken over the arrivals at the
sinks of the tree.

The root placement follows from the first four-engine clock tree (floorplan
trial of run R10, SS, estimated wires). The adc_clk mux then stood at the
adc_clk pin on the west edge, and scan_clk's port buffer drove 126 µm of wire to
it, so scan_clk insertion was 374.4 ps against the limit of 350 ps. With the mux
at the middle and the trees matched in func only, the adc_clk registers came
60 ps early in shift and scan_clk skew was 97.0 ps. With the second step in
shift the clock tree stage gave 342.1 ps of insertion and 32.5 ps of skew.

The own clock check of run R11 measured the final layout with extracted wires
at SS and at FF, and its insertion and skew per domain are given in the
Tautog-ITD release notes, section Release 2.0. Every input port, the clock
ports included, has a buffer at its pin, which adds a stage ahead of each tree.

The det_clk and fab_clk means lie 0.0 ps apart at SS and 6.4 ps at FF. The
det_clk registers see the clock at 282.6 to 297.4 ps at SS (mean 288.3) and the
ten memories at 294.6 to 319.2 ps (mean 310.7). The latest memory clock pin,
``u_sample_buffer.u_group_b1/clk``, sets det_clk's insertion, which lies
19.2 ps over its target and within its limit. scan_clk lies 24.4 ps over its
target and within its limit. The three-engine grade is built with the same
clock roots on its own outline and is measured by its own sign-off (run R12):
insertion at SS of 284.8 ps on det_clk, 286.3 on fab_clk, 294.9 on adc_clk and
292.2 on scan_clk, where release 1.x had 334.3 ps on scan_clk.

Clock gates in the tree
-----------------------

In release 3.0 each inferred gate is a leaf driver of the det_clk tree. The
tree builder leaves the gated net to its gate, which drives its flops directly
with no buffer below it, and it takes the gate's clock pin as a sink at leaf
level. Its leaf search passes through gates, so that the flops behind a gate
are balanced with the rest of the domain. The memories hang on ungated leaves
only. Every gated bank is in det_clk, and in shift scan_clk reaches the same
flops through the same gates.

The gate therefore stands where a leaf buffer would. On the first trial tree a
gated metric-store flop was clocked through the root mux, three BUFx24, a
BUFx16f, two BUFx12f and its gate, and an ungated flop of the same engine
through the same chain and a BUFx8 leaf.

The insertion budget carries the difference between the gate and the leaf
buffer that it replaces, taken from the kit's SS tables (run R15).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Leaf driver at SS, 42 ps input slew
     - Load (fF)
     - Delay (ps)
   * - ``BUFx16f_ASAP7_75t_L``, mean load in run R14
     - 27.5
     - 36.8
   * - ``ICGx5_ASAP7_75t_L`` at 32 flops
     - 18.3
     - 48.5
   * - ``ICGx5_ASAP7_75t_L`` at 24 flops
     - 13.7
     - 43.6
   * - ``ICGx5_ASAP7_75t_L`` at 16 flops
     - 9.2
     - 38.4

About 12 ps is budgeted in the insertion of every domain, the gate at its
largest load of 32 flops. With at most 24 flops a gate the difference is about
7 ps. det_clk's insertion
is set by the latest memory clock pin (319.2 ps at SS in run R11), which hangs
on an ungated leaf, and its registers saw the clock at 282.6 to 297.4 ps, so
the gated flops stay below the memories. scan_clk reached 324.4 ps in release
2.1, 25.6 ps below the limit of 350 ps, and the gates take about half of that.
Where the gated leaves need more, the tree above the gates gives it back. The
own clock check measures insertion, skew and the det_clk to fab_clk match
after the tree and on the final layout.

Each gate's enable must be known after its domain's reset, so that no gated
clock is unknown in the four-state reset check. The gate enable pins are hold
endpoints with the register margin of 6 ps (section Hold margin).

Hold area
---------

The kit's RVT flop has a clock-to-output of about 35 ps and a hold time near 0
at FF. Hold cells are needed where the capture needs more than that.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Source
     - Endpoints
     - Cells each
     - Delay cells
   * - Macro inputs (50 ps hold)
     - about 700
     - 2
     - 1,400
   * - Scan links in shift at FF
     - about 18,000
     - 0.3
     - 5,400
   * - det_clk and fab_clk crossings at FF
     - about 150
     - 1
     - 150
   * - Ports with 20 to 60 ps minimum delay and the LLR outputs
     - about 400
     - 1
     - 400
   * - **Total**
     -
     -
     - **about 7,400**

At about 0.058 µm² per delay cell that is about 430 µm², 4% of the standard-cell
area against the limit of 10%. SLVT cells are used only where RVT and LVT miss
setup, mainly in the ACS arrays, and stay under the limit of 32% of cells.

The routed block of run R11 has 1,084 hold buffers and delay cells of 82.0 µm²,
0.54% of its 15,136.6 µm² of standard cells, far below the estimate above. It
has no SLVT cell.

Hold margin
-----------

The block is signed off alone, but the chip times it flat, with its own clock
tree ahead of the block's clock pins. Flat timing of ASAP7 chips has read hold
inside a block 4 to 6 ps worse than the block timed alone, so the block keeps
6 ps of hold slack at every register. A memory input keeps 5 ps more, 11 ps,
because its 50 ps hold time comes from a typical-only view. The constraints
derate the memories' delays by 10% but not their hold time, and 10% of it is
5 ps. Output ports need no margin of their own, since their hold budget is the
decoder's 30 ps in the port constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Endpoint
     - Hold margin
     - Where it holds
   * - Register data, scan and enable pins, clock gate enable pins
     - 6 ps
     - SS, TT and FF, both modes, extracted wires
   * - Clock gate enables (``ENA``)
     - 6 ps
     - SS, TT and FF, both modes, extracted wires
   * - Memory inputs
     - 11 ps
     - SS, TT and FF, both modes, extracted wires

Hold is repaired twice. After global routing the repair works on estimated
wires, which make long nets into the memory pins about 8 ps slower at FF than
their extracted wires, so a margin left there shrinks after detailed routing.
A second repair on the extracted routes therefore pads every endpoint to 14 ps,
3 ps above the memory margin for the nets that it adds, which are timed on
estimated wires until they are routed. The own hold check measures each margin
at each corner and mode.

A clock gate's enable setup check against its clock pin is the gating check. The
own hold check reports its worst slack at SS in both modes, and fails when no
gate enable is timed, because an untimed enable would pass unseen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Own hold check, run R11
     - Worst slack
   * - Registers at FF, func and shift
     - 14.2 ps
   * - Memory inputs at FF, func and shift
     - 11.8 ps
   * - TT, func and shift
     - 19.6 ps and 24.4 ps
   * - Registers at SS, func
     - 21.1 ps
   * - Memory inputs at SS
     - 74.8 ps

The second repair raised the worst hold slack at FF from 7.3 to 11.8 ps with
26 cells. That is above the memory margin of 11 ps but short of the 14 ps that
the repair aims at. The worst sign-off hold path, +10.6 ps at FF in func, runs
from ``u_sample_buffer.macro_data[33]`` to the write-data input of
``u_group_a0``. The sign-off's timer, with its own extraction, reads that
memory input 1.2 ps lower than the own hold check and 0.4 ps below the memory
margin. The own check is the one held to the margin, and the difference stands
as a weakness of release 2.0.

Scan
====

There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. No chain
crosses between clock trees, and no lockup latch is needed. Flops are swapped
for the kit's scan flops after the floorplan and stitched in placement order
after the first global placement. The 20 synchronizer and reset-synchronizer
flops stay off the chains. Gated flops shift because every clock gate, the
smoother's and the inferred ones, takes ``scan_en`` as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Chains
     - Domain
     - Flops at four engines, release 2.0 (run R11)
     - Release 2.1
   * - 0 to 5
     - det_clk
     - 3,530 each in chains 0 to 4, 3,527 in chain 5
     - unchanged
   * - 6
     - fab_clk
     - 603 (``wb_pipe``, the fab side of the output stage, the
       configuration registers)
     - 628, with the 25 more flops of the command port
   * - 7
     - adc_clk
     - 422 (FIFO storage, input registers, write pointer)
     - unchanged
   * - All
     -
     - 22,202
     - 22,227

In release 2.1 the new flops are scan flops, stitched into chain 6 beside the
parser's flops, and the chain keeps its ends at scan_in[6] and scan_out[6]. At
628 flops it stays shorter than chains 0 to 5. None of the eight chains was
found broken in run R11. A load of the longest
chain takes about 35 µs at 100 MHz. The macros keep their clock in shift and
their contents are not kept across it. ``scan_en`` fans out to all scan flops
and gets a separate buffer tree.

In release 3.0 the chains keep their domains and their ends. Each inferred
gate's test enable is on ``scan_en`` through its buffer tree. The flops of one
gate are stitched one after another in their chain, so that most shift paths
run between flops of one leaf. On the first trial tree that cut the hold cells
at the tree stage from 4,160 to 854.
