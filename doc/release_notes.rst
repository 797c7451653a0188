========================
Tautog-ITD release notes
========================

The detector ``itd`` is built flat in ASAP7 at 1.0 GHz, with four trellis
engines by default and a three-engine grade from the same checkout. Each
release is one commit of this repository. You rebuild it with ``make signoff``
on a clean clone of that commit, with build linked to an empty folder, which
takes the block from synthesis to GDS, views and picture and signs it off. That
build is the release run, and its record under runs/ holds the reports behind
the figures given here.

Release 3.6
===========

Release 3.6 is built from commit 9e0a850, run R48. ``make signoff`` on a clean
clone, with the project's lock beside it, rebuilt the base, whose final DEF
equals the checksum of runs R40, R41 and R44, and ended ``SIGNOFF PASS itd: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It
then applied the metal-only fix of the port's LLR range on that base and ended
``SIGNOFF PASS itd_metal_eco: 30 passed; not applicable: antenna, levels,
faults, record``, with no cell added, removed, resized or moved, 91 nets
rerouted against the bound of 100, and the power goal of at most 97.0 mW met
(93.57 mW). The lock check passed in both. The two sign-offs ran one after the
other, and the make call took 68 min 24 s. The project's own checks (0 of 9
failed on the base and on the fix), the check of the hand-off views (0 of 13
failed), the seven extra runs at four engines and the patched copy's function
checks pass. The release bars on R48's build end ``SIGNOFF PASS
itd_metal_eco: 31 passed`` and ``SIGNOFF PASS itd: 29 passed``, each with its
lock check and its record check 21 of 21. The three-engine grade of the same
commit (run R49) ends ``SIGNOFF OPEN itd-e3 (not signed off): 27 passed; open: goals; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, open only on
the grade's two throughput goals, with its lock check, own checks (0 of 9
failed), views check and seven extra runs passing. Its release bars end
``SIGNOFF FAIL itd-e3 (not signed off): 28 passed; failed: goals``, failing
only on those two goals, which a release bar does not take as pending, with
the lock and record checks passing. ``.ci/run`` passed on a clean clone of
9e0a850 with an empty HOME and the lock beside it, in 6 min 7 s (run R47).

Three commits before 9e0a850 built the same layout from the same RTL,
constraints and flow, with the same figures. Commit 0041e96 (runs R41 and R42)
had changed two locked files, the top-level testbench and the index of
expected files, and R41 to R43 ran on clones with no lock beside them, where
the sign-off reports the lock as not applicable; CI, which finds the lock,
failed on it. Commit 7aca3b9 (runs R44 and R45) put both files back and runs
the new run on a second testbench that make writes from the locked one. CI
then failed on it once, on a race: two of its lanes made that testbench at the
same time, and one rename took the other's temporary file away (run R47's
record). 9e0a850 makes the file before the lanes start and gives each recipe a
temporary file of its own. The Makefile is among every stage's inputs, so R48
rebuilt the block from synthesis. R41's DRC draws with seeds 11 and 12 and its
crossing table stand for the same layout and were not run again.

What changed, and why
---------------------

Token queue. Release 3.5's queue spilled its newest runs into a token memory
and kept a detected sector as a run like any other. When the 16 entries, the
ring of 384 words and the packed word were full, a token that could not join
the open run was lost, and a sector's token was no exception. The sector was
still detected and its LLRs written to the LLR store as the next pass, but the
reader never took it, so the next sector's token was served from that pass and
every later sector was sent with the LLRs of the sector before it, with no
sign at the ports. It needed the decoder to hold llr_ready low long enough to
fill the token memory, at both grades. The queue now keeps the packed word's
last slot, while the ring is full, for the run that a sector's token closes: a
drop, marker or cut that would take it is lost instead. At most three detected
sectors wait, and a sector run closes only at 15 items, so each sector either
joins the open run or finds the kept slot, and no detected sector is lost,
whatever the decoder does (Tautog-ITD detector specification, section Output
stage). A drop beat or marker is lost only when it would start a run while at
least 2,326 runs wait, one run fewer than before, and the rule for a decoder
that holds llr_ready low keeps its 6 us at three engines and 16 us at four
(Tautog-ITD interface specification, section Stream order, which now gives the
loss condition once). A lost drop, marker or cut warns in simulation
(a_no_overflow), a lost sector fails it (a_sector_kept), and a new assertion
(a_write_taken) checks the store's service that the kept slot rests on: a full
packed word is taken at once while the ring has room.

Runs. A new top-level run, sector_after_full_token_memory, holds llr_ready low
from the middle of sector A while 1,200 pairs of a one-word sector cut by a
resync and a lone marker overfill the queue, then takes in sectors B and C
while the token memory is full, raises llr_ready, and after the drain sends
sectors A, B, C and D with two iterations; every beat of the later sectors is
checked. It fails on release 3.5's RTL at both grades and passes on release
3.6's. Its plans need more steps than the top-level testbench's plans of 256
steps hold, and the top-level testbench is locked, so the run stands on a
second testbench, itd_long_tb, which make writes from the locked one and
tests/tb/itd_long_tb.patch. The patch adds step repeats for the ADC and
control plans and an expected step of drop and marker beats that may be
missing, with bounds on their count, and changes nothing else. The token_memory unit bench gained a mode that drives the kept
slot directly (it fails on release 3.5's queue), and the output_stage bench a
fault that gives the kept slot away. The design review of the kept slot
(Tautog-ITD design review, section Kept slot) led to the new assertion.

Layout. The block is laid out again from synthesis in the same outline, with
the same pins, macro places and grid, and the LEF is byte for byte the
committed one. The metal-only fix is made again on the new base with the same
recipes and 33 spares, of groups 54, 55, 63, 70 and 71. In the new base the
handover's slot_beat has more setup slack at bit 5i than the port's
beat_data, for the first time; the fix stays on beat_data (Tautog-ITD detector
specification, section Fix of the LLR range). The committed Liberty models and
hand-off constraints are those of the new fix.

.. list-table:: Release 3.6 against release 3.5
   :header-rows: 1

   * - Figure
     - 3.5, run R37 (the fix)
     - 3.6, runs R41, R44 and R48 (the fix)
   * - Cells from synthesis (base RTL)
     - 83,196
     - 83,095
   * - Setup at SS / TT / FF, func
     - +66.3 / +332.1 / +418.8 ps
     - +51.4 / +334.4 / +436.5 ps
   * - Hold at SS / TT / FF, func
     - +26.7 / +21.3 / +11.2 ps
     - +21.0 / +19.0 / +13.0 ps
   * - Own hold at FF (registers, gate enables, memory inputs)
     - 14.2 / 69.0 / 17.8 ps
     - 14.2 / 72.6 / 18.1 ps
   * - Skew at SS, det_clk
     - 52.8 ps
     - 29.7 ps
   * - Insertion at SS, det_clk
     - 331.3 ps
     - 305.8 ps
   * - det_clk and fab_clk means, SS / FF
     - 1.6 / 4.4 ps apart
     - 0.6 / 6.2 ps apart
   * - Power at TT, workload run
     - 94.36 mW
     - 93.57 mW
   * - Static IR drop, VDD / VSS
     - 1.14 / 0.93%
     - 0.78 / 0.62%
   * - Standard-cell area
     - 14,824 um2
     - 14,625 um2
   * - Starting utilization, spares counted
     - 52.7%
     - 52.7%
   * - Spare groups, share, reach
     - 85, 1.53%, 20.74 um
     - 85, 1.53%, 20.55 um
   * - Farthest of the fix's 33 gates
     - 57.6 um
     - 62.7 um
   * - Nets rerouted or new (sign-off's count)
     - 98 (bound 100; the fix's own count 99)
     - 91 (bound 100; the fix's own count 91)
   * - Mutants caught, over all / control
     - 93.3 / 95.0%
     - 93.3 / 95.0%
   * - Line and branch coverage
     - 99.4 / 99.2%
     - 99.5 / 99.3%

Weaknesses
----------

* The rule for a decoder that holds llr_ready low rests on budget figures
  (the longest wait and the fastest pace of runs). sector_after_full_token_memory
  holds llr_ready low far beyond it and fills the token memory at the top
  level, but no run holds it just below or just above the bound.
* That run checks the number of drop and marker beats that come between A and
  B (3,489 to 3,600) but not their order, and the ring fills there without
  wrapping; the wrap is driven in the unit benches only.
* The kept slot rests on the store serving a pending token write within two
  cycles. a_write_taken checks it in simulation; there is no formal proof, and
  the bound of three waiting sectors rests on reasoning and the assertion
  a_sector_kept.
* Token accesses go ahead of the engines at the LLR banks; the cycles that a
  spill costs engines that write at the same time were not measured.
* The handshake between the token queue and the store's pending registers
  crosses the die through logic at both ends (design review TM-5); it meets
  timing with margin and was kept.
* The fix stays on beat_data although slot_beat now has the larger slack at
  bit 5i; one of its 33 gates lies 62.7 um from the register's gate.
* The three-engine grade's spare reach is 20.84 um against 21 um, at a
  setup-repair buffer; the four-engine reach has 0.45 um to spare.
* The extra runs run on the RTL only, since the sign-off's gate-level check
  takes the design file's twelve runs.
* The output stage bench reads the queue's internals to check the ring.
* The three-engine grade's release bars end ``SIGNOFF FAIL itd-e3 (not
  signed off)``, failing only on goals: a release bar takes the two pending
  throughput goals as failed. Its record check passed 21 of 21.
* The release runs of this and earlier releases ran on clones where the
  sign-off finds no lock, so a change to a locked file showed only in CI.
  Runs R44, R45, R48 and R49 ran where the lock is found. sector_after_full_token_memory
  runs on a second testbench, made from the locked one by a patch, and not on
  the locked testbench itself, which cannot hold its plans.

Release 3.5
===========

Release 3.5 is built from commit d2373fc, run R37. ``make signoff`` on a clean
clone rebuilt the base, whose final DEF equals the checksum of run R36's trial,
and ended ``SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. It then applied the metal-only fix
of the port's LLR range on that base and ended ``SIGNOFF PASS itd_metal_eco: 29
passed; not applicable: lock, antenna, levels, faults, record``, with no cell
added, removed, resized or moved, 98 nets rerouted against the bound of 100 by
the sign-off's count (99 by the fix's own), and the power goal of at most
97.0 mW met (94.36 mW). The two sign-offs ran one after the other, and the
make call took 95 min 45 s. The project's own checks (0 of 9 failed on the base
and on the fix), the check of the hand-off views (0 of 13 failed), the six
extra runs at four engines and the patched copy's function checks pass. The
release bars on R37's build end ``SIGNOFF PASS itd_metal_eco: 30 passed`` and
``SIGNOFF PASS itd: 28 passed``, each with its record check 21 of 21, and a
DRC draw with seed 11 beside the default judged no violation, with every stock
rule among the 14 classes of release 3.3's draws. ``make signoff
NUM_ENGINES=3`` on a clean clone of the same commit ends ``SIGNOFF OPEN itd-e3
(not signed off): 26 passed; open: goals; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` (run R38), open only on the grade's
two throughput goals, with its own checks (0 of 9 failed), views check and six
extra runs passing. ``.ci/run`` passed on a clean clone of 46d7ab6, whose code
is that of d2373fc, with an empty HOME in 10 min 27 s, beside the release bars
(run R39).

What changed, and why
---------------------

Token queue and token memory. Release 3.4's queue kept its runs in 16 entries,
and a run started at each change of kind. The reader takes a sector as soon as
it reaches it and waits about 18,600 det_clk cycles for its windows, so the
items behind it wait in the queue. A resync that cut a short sector followed by
a resync that found none started two runs, and eight such pairs during one
detection filled the 16 entries: with llr_ready high the whole time, the ninth
pair's drop beat and one marker were lost with no sign at the ports, at both
grades, and the decoder then filed every later sector under the wrong resync.
The queue now spills its runs into a token memory. The 16 entries keep the
oldest runs; newer runs close into 6-bit slots, six to a 36-bit word, and the
words go into a ring of 384 words in rows 1,920 to 2,047 of the three LLR
banks, which a sector's LLRs never use, and come back in order as the entries
drain. The LLR store serves the token writes and reads after its reader and
ahead of the engines. The queue holds 2,327 runs, and with llr_ready high at
most 1,922 can wait (runs start at most once per 15 ns on average, and an item
waits at most 18.8 us at four engines and 28.8 us at three), so no drop beat,
marker or sector is lost for any sequence of resyncs that keeps the quiet
window. An item can be lost only while the decoder holds llr_ready low: the
time for which llr_ready is low while llr_valid is high, summed since the last
moment at which nothing waited, must reach 6 us at three engines or 16 us at
four (Tautog-ITD interface specification, section Stream order, and the
Tautog-ITD detector specification, section Output stage). A new top-level run,
resync_pairs_in_detection, takes one whole sector with llr_ready high, 83 pairs
of a cutting resync and a resync that finds none while it is detected, and a
second sector, and checks every beat; it fails on release 3.4's RTL and passes
on release 3.5's, at both grades. A new unit bench, token_memory, drives the
queue against the real LLR store in seven modes and three seeds, with three
faults; the output stage and LLR store benches gain token-memory scenarios and
faults. The design review of the token memory (Tautog-ITD design review,
section Token memory) found that the ring counted a word free when its read
was taken, not when its data returned, which lost items once the ring was
full; the queue was mended before layout.

Spare reach. Release 3.4's spare stage left out the lattice points in rows
where global placement left no logic, and detailed placement's setup repair
later put a rebuffered chain there, 31.29 um from a group. The stage now keeps
every lattice point with a free place within half a step, and the engine
slices get a group for each 2,000 of their cells in place of 1,750, which holds
the share of spare cells within the plan's 1.6% (Tautog-ITD detector
specification, section Count and placement). The reach is 20.74 um at four
engines and 20.44 um at three.

Metal-only fix. The recipes and the register are those of release 3.3. On a
netlist taken while the token memory was built, synthesis fed the loaded value
of bit 0 of the port register into two pins of its next-state gate, and the fix
script stopped; it now moves every pin on that net. On the released netlist
that gate takes the value on one pin. The fix takes 33 spares of groups 53, 54,
63, 70 and 71 and reroutes 98 nets by the sign-off's count against the bound
of 100.

Layout. The block is laid out again from synthesis in the same outline, with
the same pins, macro places and grid, and the LEF is byte for byte the
committed one. The committed Liberty models and hand-off constraints are those
of the new fix.

.. list-table:: Release 3.5 against release 3.4
   :header-rows: 1

   * - Figure
     - 3.4, run R33 (the fix)
     - 3.5, run R37 (the fix)
   * - Cells from synthesis (base RTL)
     - 82,189
     - 83,196
   * - Setup at SS / TT / FF, func
     - +50.9 / +337.7 / +426.7 ps
     - +66.3 / +332.1 / +418.8 ps
   * - Hold at SS / TT / FF, func
     - +26.4 / +23.3 / +13.2 ps
     - +26.7 / +21.3 / +11.2 ps
   * - Own hold at FF (registers, gate enables, memory inputs)
     - 14.2 / 68.5 / 18.2 ps
     - 14.2 / 69.0 / 17.8 ps
   * - Skew at SS, det_clk
     - 41.9 ps
     - 52.8 ps
   * - Insertion at SS, det_clk
     - 322.0 ps
     - 331.3 ps
   * - det_clk and fab_clk means, SS / FF
     - 17.1 / 17.3 ps apart
     - 1.6 / 4.4 ps apart
   * - Power at TT, workload run
     - 94.33 mW
     - 94.36 mW
   * - Static IR drop, VDD / VSS
     - 1.02 / 0.83%
     - 1.14 / 0.93%
   * - Standard-cell area
     - 14,600 um2
     - 14,824 um2
   * - Starting utilization, spares counted
     - 52.5%
     - 52.7%
   * - Spare groups, share, reach
     - 84, 1.53%, 31.29 um (over 21 um)
     - 85, 1.53%, 20.74 um
   * - Farthest of the fix's 33 gates
     - 62.9 um
     - 57.6 um
   * - Nets rerouted or new (sign-off's count)
     - 95 (bound 100)
     - 98 (bound 100; the fix's own count 99)
   * - Mutants caught, over all / control
     - 96.7 / 95.0%
     - 93.3 / 95.0%
   * - Line and branch coverage
     - 99.6 / 99.4%
     - 99.4 / 99.2%

Weaknesses
----------

* The loss rule for a decoder that holds llr_ready low rests on budget figures
  (the longest wait and the fastest pace of runs) and is not simulated: no run
  holds llr_ready low long enough to fill the token memory at the top level.
* The top-level run takes 83 pairs, which is what the bench's plans hold; the
  ring reaches 23 of its 384 words there. Its wrap and its full state are
  driven only in the unit benches (output_stage, token_memory).
* Token accesses go ahead of the engines at the LLR banks. The goal runs give
  the same totals as release 3.4 (18,608 cycles per sector, 0 of 4 sectors
  dropped at line rate), but whether they spill was not read, and the cycles
  that a spill costs engines that write at the same time were not measured.
* The handshake between the token queue at the east edge and the store's
  pending registers by the memories crosses the die through logic at both
  ends (design review TM-5); it meets timing with margin and was kept.
* The fix reroutes 98 nets by the sign-off's count, 99 by its own, against
  the bound of 100, and the spare reach has 0.26 um to spare at four engines.
* resync_pairs_in_detection and the other extra runs run on the RTL only,
  since the sign-off's gate-level check takes the design file's twelve runs.
* The output stage bench reads the queue's internals to check the ring.
* det_clk's skew at SS grew from 41.9 to 52.8 ps, within the limit of 80 ps,
  and the sign-off's hold slack at FF is 11.2 ps, at a write-back input.
* The seed-12 DRC draw and the three-engine grade's release bars were not
  run.

Release 3.4
===========

Release 3.4 is built from commit 7a31919, run R33. ``make signoff`` on a clean
clone rebuilt the base, whose final DEF equals the checksum of run R32's trial,
applied the metal-only fix of the port's LLR range again on it, and ended
``SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock, antenna, levels,
faults, record``, with no cell added, removed, resized or moved, 95 nets
rerouted against the bound of 100, and the power goal of at most 97.0 mW met
(94.33 mW). The base's sign-off ran beside it and was killed by the kernel for
lack of memory, and ``make signoff-base`` on the same build then ended
``SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The project's own checks fail on one item, on the base and on the
fix: a repair inverter lies 31.29 um from the nearest spare group against
21 um (listed in signoff/pending). The check of the hand-off views (0 of 13
failed), the extra runs and the patched copy's function checks pass.
``make signoff NUM_ENGINES=3`` on a clean clone of the same commit ends
``SIGNOFF OPEN itd-e3 (not signed off): 26 passed; open: goals; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`` (run R34), open only on the
grade's two throughput goals, with its own checks (0 of 9 failed), views check
and extra runs passing. ``.ci/run`` passed on a clean clone of 580028e with an
empty HOME in 6 min 7 s, beside R34's sign-off (run R35).

What changed, and why
---------------------

Token queue. The output stage kept stream items in a queue of eight entries,
one per detected sector and one per run of drop beats or markers. Two faults
gave the decoder wrong data with no sign at the ports. First, the reader takes
a sector's token at once and then waits about 18,600 det_clk cycles for its
windows, so the items behind it wait as behind a decoder hold; each resync
that cut a short sector took two entries (a drop and a marker), and four or
five such resyncs during one detection filled the queue with llr_ready high.
Second, a lost sector token left that sector in the LLR store as the next pass,
so every later sector was sent with the LLRs of the one before it. Both were
seen at both grades. The queue now has 16 entries, a resync that cuts a sector
sends one cut token that stands for the drop beat and the marker, and cuts,
drops and markers each join the newest run of their kind. Detected sectors are
counted inside the entries and in a tail counter, so they take no entry and are
never lost, and the store's read pass stays in step with the stream. An item
can still be lost, but only when more than six resyncs wait, in port terms
(Tautog-ITD interface specification, section Stream order), and a lost drop
beat or marker leaves every later item as it was. Two new top-level runs,
resyncs_in_detection and sectors_after_full_queue, fail on release 3.3's RTL
at both grades and pass on release 3.4's. The output stage's unit bench gains
six scenarios and a fault, and the ingest bench expects the cut token.

Three-engine command port runs. The three-engine grade's sign-off ran none of
the command port runs, because command_reset_edges expects a sector that three
engines drop. Its extra bench now runs command_det_reset, command_window and a
new case command_reset_edges_e3 that accepts that sector whole or as one drop
beat. The sign-off judges only the design file's runs as runs, so ``make
extra-runs`` runs every extra run with tests/run_bench.sh, at both grades in CI
and for the built grade in ``make signoff``.

Layout. The RTL change needs a new layout, made from synthesis in the same
outline, with the same pins, macro places and grid, and the LEF is byte for
byte the committed one. The fix of release 3.3 is made again on the new base
with the same recipes and 33 spares. The fix script had to step over repair
buffers on the nets it follows, which the new base has and release 3.2's did
not (run R32). The committed Liberty models and hand-off constraints are those
of the new fix.

Documents. The interface specification names release 3.4, and gives the
write-back latency at the south neighbour (edge j+3), the edges of llr_valid
after fab reset, of the port's loads after det reset and of the ADC words
around adc reset, a stopped adc_clk, the det recovery from adc_clk resuming,
fab reset after det reset, a pace bound for the handshake (at least 0.95 beats
per fab_clk cycle at four engines, 0.74 at three), and drops the text that
still gave the three-engine grade no port register. The integration notes give
the phase allowed between det_clk and fab_clk at the pins per corner, from the
released layout's crossing slack.

.. list-table:: Release 3.4 against release 3.3
   :header-rows: 1

   * - Figure
     - 3.3, run R30
     - 3.4, run R33 (the fix)
   * - Cells from synthesis (base RTL)
     - 81,608
     - 82,189
   * - Setup at SS / TT / FF, func
     - +70.1 / +331.1 / +411.4 ps
     - +50.9 / +337.7 / +426.7 ps
   * - Hold at SS / TT / FF, func
     - +25.1 / +21.1 / +12.7 ps
     - +26.4 / +23.3 / +13.2 ps
   * - Own hold at FF (registers, gate enables, memory inputs)
     - 14.2 / 70.9 / 18.1 ps
     - 14.2 / 68.5 / 18.2 ps
   * - Skew at SS, det_clk
     - 30.7 ps
     - 41.9 ps
   * - Insertion at SS, det_clk
     - 302.9 ps
     - 322.0 ps
   * - det_clk and fab_clk means, SS / FF
     - 12.4 / 1.9 ps apart
     - 17.1 / 17.3 ps apart
   * - Power at TT, workload run
     - 93.47 mW
     - 94.33 mW
   * - Static IR drop, VDD / VSS
     - 0.76 / 0.62%
     - 1.02 / 0.83%
   * - Standard-cell area
     - 14,417 um2
     - 14,600 um2
   * - Spare groups, share, reach
     - 85, 1.56%, 20.71 um
     - 84, 1.53%, 31.29 um (over 21 um)
   * - Farthest of the fix's 33 gates
     - 60.6 um
     - 62.9 um
   * - Nets rerouted or new
     - 95 (bound 100)
     - 95 (bound 100)
   * - Mutants caught, over all / control
     - 93.3 / 95.0%
     - 96.7 / 95.0%
   * - Line and branch coverage
     - 99.6 / 99.3%
     - 99.6 / 99.4%

Weaknesses
----------

* The queue can still lose a drop beat or marker with llr_ready high, when a
  sequencer takes more than six resyncs whose kinds keep changing (a cut, then
  a resync with no word, and again) while a sector is detected. The mend does
  not meet "no item lost for any sequence of resyncs": that needs either room
  for about one bit per resync taken during a detection (some 600 resyncs at
  the quiet window's pace) or back-pressure on cmd_ready, which the interface
  rules out (cmd_ready is 1 outside the resets).
* The spare reach is missed by one repair inverter (31.29 um). The spare stage
  runs before detailed placement's repair and left out lattice points where
  that repair later placed a rebuffered chain.
* make signoff ran the two sign-offs side by side, which needed more than
  48 GB, and the base's was killed. A later commit runs them one after the
  other, which changes no built file.
* The new runs and command_reset_edges_e3 run on the RTL only, since the
  sign-off's gate-level check takes the design file's twelve runs.
* One of the fix's gates lies 62.9 um from the gate it drives.
* The release bars ran for the fix alone (``SIGNOFF PASS itd_metal_eco: 30
  passed``, record 21 of 21), and one seeded DRC draw (seed 11) beside the
  default: no judged violation, 13 stock classes, all among release 3.3's 14.
  The base's bars and the seed-12 draw were not run.

Release 3.3
===========

Release 3.3 is built from commit c8aa26e, run R30. One ``make signoff`` from a
clean clone rebuilds release 3.2, whose final DEF equals run R27's checksum, and
ends ``SIGNOFF PASS itd: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` for it. It then applies the metal-only fix
and ends ``SIGNOFF PASS itd_metal_eco: 29 passed; not applicable: lock,
antenna, levels, faults, record``, with no cell added, removed, resized or
moved, 95 nets rerouted against the bound of 100, and the power goal of at
most 97.0 mW met (93.47 mW). The project's own
checks on the fix (0 of 9 failed), the check of its hand-off views (0 of 13
failed) and the patched copy's unit bench, data comparison, copied bench and
locked-bench run pass in the same make call, and ``signoff lock`` in the main
checkout passes. Three DRC draws on the fix's GDS (the default and seeds 11 and
12, 180 windows each, 293 distinct of 540) found no judged violation, and the
fix adds no rule to the 14 unjudged stock-rule classes of run R27's draws. The
release bars (``signoff run signoff/itd_metal_eco.toml --release``) on R30's
build end ``SIGNOFF PASS itd_metal_eco: 30 passed``, record 21 of 21. ``.ci/run`` passed on a clean clone of b533ce5 with an
empty HOME, with nothing else running, in 11 min 20 s (run R31).

Release 3.2 is built from commit b3c7123 (run R27), and release 3.3 rebuilds
its final database byte for byte from the same sources.

What changed, and why
---------------------

The port's LLRs lie within -15 to 15. An LLR of -16 is sent as -15 and every
other value as before, so that a decoder that works in sign and magnitude, as a
min-sum LDPC decoder does, has a 4-bit magnitude for each. The LLR store, the
smoother's statistic and the second iteration keep -16 to 15. The three-engine
grade keeps release 3.2's function.

The change is the first metal-only fix on release 3.2's spares. The fab_clk
beat register of the port (beat_data) takes the rule on the beat that it loads,
ahead of its hold term, because its bit-5i paths had +410.4 ps of setup slack
at SS in R27 against +334.0 ps at the handover's slot register. The fix takes
33 spare gates from five groups, 32 of them within 42 um of the gates that they
drive, because field 0 needs a fifth gate to hold its term off during a
replacement beat and the eight fields need 13 NOR-type gates where four groups
hold 12. It cuts them from their ties, wires them into the one input of each
bit-5i next-state gate that carries the offered bit, and routes the 91 nets
whose pins changed with the incremental global and detailed route, which moved
4 more. Every cell, fill included, keeps its master and its place, so the LEF is
release 3.2's and the abstract is unchanged. The fix takes no flop, so the
clock trees and the scan chains do not change.

The RTL, model and test changes are patches in eco/ that make applies to a copy
under build/metal_eco/src. The copied testbench reads the data that the patched
model writes again in the copy, which differs from the base's in exactly the
1,385 fields of -16 of config_midstream's sector E. A new top-level case,
llr_range, gives -16 in every field many times, and the output stage's unit
bench gains range cases. The locked testbench on the patched RTL with the
base's data fails on config_midstream alone (716 beats), as it must.

make compares the rebuilt base DEF with run R27's checksum before the fix and
stops on a difference (seen failing on a copy with one spare moved by a row,
run R29), so the fix's wiring always fits release 3.2's base layers. The
committed views move to the fix: the Liberty models and hand-off constraints
are written from its layout, and the clock means in the constraints' comments
moved by up to 1.9 ps because the register nearest the mean arrival was chosen
again.

.. list-table:: Release 3.3 against release 3.2
   :header-rows: 1

   * - Figure
     - 3.2, run R27
     - 3.3, run R30
   * - LLR range at the port
     - -16 to 15
     - -15 to 15
   * - Setup at SS / TT / FF, func
     - +70.1 / +331.1 / +411.4 ps
     - +70.1 / +331.1 / +411.4 ps
   * - Hold at FF, sign-off and own (registers, gate enables, memory inputs)
     - +12.7 ps; 14.2 / 70.9 / 18.1 ps
     - +12.7 ps; 14.2 / 70.9 / 18.1 ps
   * - Setup at SS into beat_data[5i], worst of eight
     - +410.4 ps
     - +314.4 ps
   * - Power at TT, workload run
     - 93.47 mW
     - 93.47 mW
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted or new
     -
     - 95 (bound 100)
   * - Spares used
     - 0 of 1,275
     - 33 of 1,275, from five groups
   * - LEF
     - release 3.1's
     - byte for byte the same
   * - CI on an idle machine
     - 11 min 24 s (R26)
     - 11 min 20 s (R31)

Weaknesses
----------

* One of the 33 gates lies 60.6 um from the gate it drives, beyond the aim of
  about 40 um, because four groups hold one NOR-type gate fewer than the fix
  needs.
* The new case llr_range runs on the RTL only, since the sign-off's gate-level
  check takes the design file's twelve runs. On the netlists the fix's gates
  see the -16 fields of config_midstream's sector E.
* The nets_rerouted bound rests on one trial route, which moved 4 neighbours.
* The three-engine grade keeps release 3.2's range and its three pending items.
* The spares that remain are 1,242, and the fix's groups near the port have
  none of the NOR-type gates left.


Release 3.2
===========

Release 3.2 is built from commit b3c7123, run R27. One ``make signoff`` from a
clean clone ends ``SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record``, with the power goal of at most 97.0 mW met
(93.47 mW). The project's own checks (0 of 9 failed, the spare check among
them) and the check of the hand-off views (0 of 13 failed) run after it in the
same make call, and ``signoff lock`` in the main checkout passes. The release bars (``signoff run signoff/itd.toml --release``) on R27's build
end ``SIGNOFF PASS itd: 29 passed``, record 21 of 21, and three DRC draws on it
(the default and seeds 11 and 12, 180 windows each, 293 distinct of 540) found
no judged violation.
``.ci/run`` passed on a clean clone of b3c7123 with an empty HOME, with
nothing else running, in 11 min 24 s, within the 20-minute aim (run R26).

What changed, and why
---------------------

Release 3.2 keeps release 3.1's RTL and synthesized netlist byte for byte
(81,608 cells) and its outline, pins, macro places and LEF. It changes the
continuous integration, the spare rule and the documents.

Continuous integration. Release 3.1's ``.ci/run`` took 30 min 37 s on an idle
machine, and where the time went was not known. Every step of ``make ci`` now
runs under a step timer, and the log ends with a table of the steps. Release
3.0's last commit (80a808b) took 31 min 13 s on this machine, against 11 min
36 s in release 3.0's own run, and the head before any change (2f5dc4b) took
30 min 19 s with the same step times to within a few seconds (run R26). The
extra time is in the machine, spread over every step, and the serial steps kept
one core busy for most of the run. The steps now run side by side in six slots,
the longest first. Every check stays, with its limits.

Spares. Run R24 left the three-engine grade's own spare check failing on two
items. Repair buffers at the top of the write-back pocket lay 23.52 um from a
group, because the spare stage held only the cells of the global placement
within reach, while the repair places buffers anywhere in a region's rows. The
stage now holds every row of each placement region within 20 um as well. The
share was 1.95% of the grade's cells, because its logic covers nearly the
four-engine area with 78% of the cells, and the reach sets the number of
groups. Six variants of the spare stage all left that grade above 1.6% with
groups of 15 usable cells (run R25), so its group now holds 13 (three flops and
no AOI22). The lattice leaves out points with no logic cell or region row
within 40 um, 4 at each grade. A trial that left out every point with no cell
still beyond reach put repair buffers at the edge of the logic 30.86 um from a
group, so the points at the edge stay. The Tautog-ITD detector specification,
section Count and placement, derives the rule.

Hold repair. On the second trial layout of run R25, the second round of memory
input padding rerouted 33 nets and left a sample memory's write-data input at
6.65 ps of hold at FF, under the specification's 11 ps. The padding now goes on
in rounds until one pads nothing, at most four. Both grades stop after three.

Documents and scripts. The README is short and opens on the current release,
and the history of releases 1.0 to 3.1 moved into these release notes. The
spare stage and the enable slack script, like four more scripts, open with a
title alone and label each step with a verb. The stamps of the picture, the
floorplan picture, the GDS merge and the floorplan check now hold the Makefile
whose recipes they run (the picture's mark lists are written in its recipe),
and the stamps of the stages that read the constraints hold the sign-off
command's sdc.tcl, which the constraints source.

.. list-table:: Release 3.2 against release 3.1
   :header-rows: 1

   * - Figure
     - 3.1, run R23
     - 3.2, run R27
   * - Setup at SS / TT / FF, func
     - +39.0 / +316.8 / +393.3 ps
     - +70.1 / +331.1 / +411.4 ps
   * - Hold at FF, func and shift
     - +12.4 ps
     - +12.7 ps
   * - Own hold at FF: registers, gate enables, memory inputs
     - 14.2, 70.4, 18.2 ps
     - 14.2, 70.9, 18.1 ps
   * - Power at TT, workload run
     - 93.02 mW
     - 93.47 mW
   * - Spare groups (lattice, reach, engine)
     - 85 (69, 4, 12)
     - 85 (65, 8, 12)
   * - Spare reach on the final layout, share of the cells
     - 20.71 um, 1.56%
     - 20.71 um, 1.56%
   * - Groups in the write-back pocket (wb_stage1)
     - 9
     - 13
   * - Cell area, starting utilization
     - 14,366 um2, 52.45%
     - 14,417 um2, 52.45%
   * - CI on an idle machine
     - 30 min 37 s
     - 11 min 24 s
   * - Three-engine grade: spare share, reach
     - 1.95%, 23.52 um (run R24)
     - 1.57%, 20.41 um (run R28)

Departures and weaknesses
-------------------------

* The three-engine grade's own clock check fails one item (run R28): a gated
  register of engine 0 hangs 7 clock cells below the root mux, the ungated one
  6, since the tree builder gave that branch two more levels after the spare
  groups moved. Its insertion and skew pass. It stands in signoff/pending as
  itd_e3_clock_depth_gated and was not worked on.
* The three-engine group holds 13 usable cells, not the 15 of the four-engine
  group, so a fix at three engines has one flop and the AOI22 fewer at hand in
  each group.
* The spare reach at four engines passes by 0.29 um (20.71 against 21 um), as
  in release 3.1.
* The parser's mutants, four at a time, hold CI's length (677 s). Side by side
  every step runs slower than alone.
* The CI time of release 3.0 was measured on a faster machine; the comparison
  of R26 rests on one run of each commit.
* The spare flops are never simulated, and the metal-only procedure is
  written and untried, as in release 3.1.
* Kept from release 3.0: estimates of the memories, ideal supplies, one SPEF,
  no bench toggles scan_clk, equivalent parser mutants by argument.

Release 3.1
===========

Release 3.1 is built from commit f4dc462, run R23. One ``make signoff`` from a
clean clone ends ``SIGNOFF PASS itd: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record``, with the power goal of at most 97.0 mW met.
The project's own checks, the spare check among them (0 of 9 failed), and the
check of the hand-off views (0 of 13 failed) run after it in the same make
call. The release bars (``signoff run signoff/itd.toml --release``) on R23's
build end ``SIGNOFF PASS itd: 29 passed``, record 21 of 21. Three DRC draws on
R23's build (the default and seeds 11 and 12, 180 windows each, 292 distinct
of 540) found no judged violation. ``.ci/run`` passed on a clean clone of
ab564af with an empty HOME, with nothing else running, in 30 min 37 s, over the
20-minute aim. Where the extra time went was not found then; release 3.2
traced it to the machine (run R26).

What changed, and why
---------------------

Release 3.0 (run R18) held no spare cell, so a fix of the function after the
masks were made would have needed every layer again, as release 2.1's fix did
with its 94 placed cells. Release 3.1 keeps release 3.0's RTL and synthesized
netlist byte for byte (81,608 cells) and sets spare groups into its layout. A
stage after global placement (flow/spares.tcl) places them by query of the
rows, the placement regions and the memories, under the name prefix FIRM:

* a diagonal lattice with its lines along the logic band's edges and into the
  pocket between the memories, 19.58 by 17.97 um steps (69 groups);
* a group beside any logic cell still more than 20 um from one (4, all in the
  pocket);
* one group per 1,750 cells of an engine slice (12, so 9 in each slice);
* at least one group in each region and in each unit without a region (each
  already held one).

A group holds 15 usable cells in two adjacent rows: four SDFHx1 scan flops, the
trees' BUFx16f leaf buffer, a BUFx2, two inverters, NAND2, NOR2, AOI21, OAI21,
AOI22, XOR2 and AO22 (for a multiplexer), RVT but the leaf buffer. Their 40
inputs are tied low on 5 TIELO cells of the group, at most 8 a tie, and their
outputs are unloaded. The spares are placed FIRM, the ties and combinational
spares are dont_touch, and the steps that walk registers skip the prefix (the
tree script's buffer for an untreed clock, the unclocked-register check, the
CI chain count and equivalence copy, and the scan shift simulation). The
Tautog-ITD detector specification, section Spare cells, gives the plan and its
derivation, section Metal-only ECO the procedure for a later fix (no fix is
made in this release), and the design review's section Spare cells findings
SP-1 to SP-6 with their tests.

After run R20 left one memory input at 10.3 ps of hold at FF, a second round of
memory padding on the hold stage's own routes took the worst memory input to
18.2 ps (run R22).

.. list-table:: Spare figures, run R23
   :header-rows: 1

   * - Figure
     - Result
     - Limit or plan
   * - Groups; usable spares and ties
     - 85; 1,275 and 425 (1,700 cells, 237.9 um2)
     - about 80 to 95 groups
   * - Usable spares as a share of the cells from synthesis
     - 1.56% of 81,608
     - 1.3 to 1.6%
   * - Largest distance from a logic cell to its nearest group, final layout
     - 20.71 um
     - at most 21 um (20 um after global placement: 19.96 um)
   * - Groups per region: engine slices, wb_stage1, wb_stage2
     - 9 each, 9, 1
     - at least one
   * - Inputs on ties, at most 8 a tie; outputs loaded; nets shared
     - 3,400 of 3,400; 0; 0
     - all; none; none
   * - Spares moved since the spare stage
     - 0
     - none
   * - Starting utilization in the frozen outline, spares counted
     - 52.45%
     - at most 53.5%

The spares moved these figures against release 3.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R18)
     - Release 3.1 (R23)
   * - Spare cells
     - none
     - 85 groups, 1,275 usable and 425 ties
   * - Starting utilization in the frozen outline
     - 52.2%
     - 52.45%, spares counted
   * - Power at TT, workload run
     - 92.80 mW
     - 93.02 mW
   * - Clock network / sequential / combinational / memories
     - 7.97 / 16.72 / 7.99 / 60.12 mW
     - 8.13 / 16.70 / 8.05 / 60.13 mW
   * - Setup at SS, func, gating checks included
     - +45.9 ps
     - +39.0 ps
   * - Hold at FF, sign-off
     - +12.6 ps
     - +12.4 ps
   * - Own hold at FF, memory inputs
     - 14.8 ps
     - 18.2 ps
   * - Standard-cell area
     - 14,145 um2
     - 14,366 um2
   * - Static IR drop
     - VDD 0.64%, VSS 0.65%
     - VDD 0.73%, VSS 0.62%

The power rises by 0.22 mW, most of it in the clock network, whose leaves reach
further round the groups. The spares themselves draw leakage only.

Closed in release 3.1
---------------------

Runs R20 to R23 closed:

* spare groups in the base of release 3.0, with the RTL, the synthesized
  netlist (81,608 cells), the outline, pins, macro places, grid and LEF of
  release 3.0, and the power goal of 97.0 mW met;
* the own spare check on the final layout, seen failing on its bad inputs (a
  floating spare input, inputs behind a buffer, a spare moved, a tie with nine
  inputs, a region without a group, a spare named as taken but still tied);
* review findings SP-1 to SP-6 (Tautog-ITD design review, section Spare
  cells), each with its test or run;
* the metal-only ECO procedure in the specification, section Metal-only ECO,
  and the integration notes, section Release 3.1 (no fix made or staged);
* the second round of memory padding (run R22);
* run R18's record: its DRC draws heading, and each selected bank that
  synthesis left ungated with its cause from the synthesis log.

Departures from the release plan
--------------------------------

The spare check allows 21 um on the final layout, 1 um above the stage's 20 um
aim after global placement, because legalization, the trees and repair move
cells after the spares are placed. The share counts usable spares and leaves
the ties apart (1,275 of 81,608 cells, 2.08% with the 425 ties). The lattice
runs along the logic band's edges with its steps rounded down to fit (19.58 by
17.97 um, diagonal neighbours 26.6 um apart rather than 28.3 um), which left 4
groups for the reach step where lines from the core's middle left 41. Lattice
points in rows that global placement leaves empty are kept, because repair puts
buffers there later (run R21).

The synthesis log gives the cause of the ungated banks per module, not per
bank: the engines' 454 bits a module "with a late or untimed enable", and the
top "no enable can be taken". The constraints leave none of those enable paths
untimed.

Weaknesses
----------

These pass their limits. The spare reach passes by 0.29 um. The spare flops are
never simulated, and the metal-only procedure has not been tried on a fix. A
group counts for the unit with most of the cells to which it is nearest, a rule
of this project. The spares add leakage that the sign-off's power figure
includes but does not show apart. The weaknesses of release 3.0 still stand
(section Release 3.0).

Release 3.0
===========

Release 3.0 is built from commit f6b3514, run R18. ``make signoff`` on a clean
clone of that commit, with build linked to an empty folder, ends ``SIGNOFF PASS
itd: 28 passed; not applicable: lock, frozen, antenna, levels, faults,
record``, with the power goal met (92.80 mW against at most 97.0 mW). Its own
checks (0 of 8 failed) and the views check (0 of 13 failed) passed in the same
make call. Three DRC draws on R18's build (the default and seeds 11 and 12, 180
windows each, 293 distinct of 540) found no judged violation. The release bars
were not run for 3.0. ``.ci/run`` passed on a clean clone of 79541cf on an
otherwise idle machine in 11 min 36 s. The three-engine grade was signed off in
run R19 from the same commit (section Three-engine grade).

What changed, and why
---------------------

Release 2.1 drew 107.59 mW at TT on the workload run (run R14), about 60 mW of
it in the memories. Every register with an enable was a flop behind a
load-enable mux, clocked at every edge of its domain, and the two window
stores of each engine alone hold 8,832 flops of which one entry loads in a
cycle. Release 3.0 merges release 2.1's patches into rtl/ and tests/ (the tree
equals release 2.1's patched copy file by file, run R15), and synthesis puts
an LVT integrated clock gate on each enable of the banks that load in a few
percent of their clock's cycles and whose enables have the slack of the
gating check (bank table of run R15). 608 gates of the ICGx2 to ICGx5 LVT
family, at most 24 flops each, hold 11,541 of the 22,247 flops still on their
enables: per engine the metric store, the sample store, the window fetch
commands, the slot commands and levels, backward_start and the LLR and
statistic write registers. The smoother's own instantiated gate stays, and no
gate stands behind it. No RTL changed for the gating, because the enables'
setup slack at SS in release 2.1 exceeds the gating check's need of 70.2 ps on
every selected bank.

Each gate is placed at the centre of its flops and drives them directly as
their leaf driver. The tree builder takes the gate's clock pin as a sink and
builds nothing below it, the memories hang on ungated leaves, every gate's test
enable is on scan_en, and the flops of one gate follow one another in their
scan chain. The power goal of at most 97.0 mW was set in the sign-off
configuration from the estimate of run R15 before the first gated layout
(commit 552e2cf). The Tautog-ITD detector specification, sections Power and
Clock trees, gives the gated banks, the exclusions and the budgets, and the
design review's section Clock gating gives findings CG-1 to CG-7 with the test
or run that covers each. Runs R16 and R17 record the faults that the first
gated layouts showed and their fixes.

The pins of the four-engine grade are drawn from flow/pin_places.tsv, written
by scripts/pin_places.py from release 2.1's abstract, and the LEF that make
views writes is byte for byte release 2.1's committed views/itd.lef. The
outline and the macro places are the same, so the gated netlist fills 52.2% of
the core that release 2.0's frozen netlist sized at 53%. The floorplan and
utilization checks take a frozen core at no more than 53.5%.

The sign-off's power check ran the workload run on the final netlist at TT,
with the clock pins and the gates included:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at TT, workload run (mW)
     - Release 2.1 (run R14)
     - Release 3.0 (run R18)
   * - Clock network
     - 10.330
     - 7.967
   * - Sequential
     - 27.497
     - 16.720
   * - Combinational
     - 9.611
     - 7.994
   * - Macros, stated figures included
     - 60.150
     - 60.120
   * - **Total**
     - **107.59**
     - **92.80**

The memories' share is their Liberty power plus the stated 3 mW for each
fakeram7_2048x39 and 6 mW for the fakeram7_256x256, so the totals are
estimates. Run R18's record gives its other figures against release 2.1's.

Figures of release 3.0
----------------------

Figures are from run R18, the release build of 3.0 (``make signoff`` on a clean
clone of commit f6b3514).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0 (R18)
     - Check
   * - Setup, func, SS / TT / FF, gating checks included
     - slack >= 0 at 1.0 GHz
     - +45.9 / +339.5 / +436.4 ps
     - sign-off slack
   * - Hold, func, SS / TT / FF
     - slack >= 0
     - +23.9 / +23.8 / +12.6 ps
     - sign-off slack
   * - Setup and hold, shift, SS / TT / FF
     - slack >= 0
     - setup +6.34 / +6.54 / +6.65 ns; hold +43.3 / +26.1 / +12.6 ps
     - sign-off slack
   * - Hold margin for flat chip timing at FF, both modes
     - 6 ps at registers and gate enables, 11 ps at memory inputs
     - 14.0 ps at registers, 71.5 ps at gate enables, 14.8 ps at memory
       inputs (sign-off 12.6 ps)
     - own hold check, sign-off slack
   * - Gating setup at SS, func / shift
     - slack >= 0
     - 126.9 / 9,086.9 ps
     - own hold check
   * - Clock skew per domain, SS
     - < 80 ps
     - det 30.7, fab 16.3, adc 3.9, scan_clk 38.6 ps
     - own clock check
   * - Insertion delay, SS / FF
     - <= 350 ps
     - det 305.9 / 189.4, fab 284.0 / 180.5, adc 271.6 / 168.8,
       scan_clk 312.4 / 192.5 ps; gated registers 301.0, the smoother's
       302.1 ps at SS
     - own clock check
   * - det_clk and fab_clk mean insertion, SS / FF
     - within 40 ps
     - 8.2 / 1.6 ps
     - own clock check
   * - Hold buffers and delay cells
     - < 10% of cell area
     - 0.6%
     - own hold-area check
   * - SLVT cells
     - <= 32%
     - 0%
     - own SLVT check
   * - Die area and abstract
     - <= 87,569 um2; release 2.1's LEF
     - 87,569 um2; LEF byte for byte release 2.1's
     - sign-off goals, make views
   * - Starting utilization in the frozen outline
     - at most 53.5% (53% at the freeze)
     - 52.2%
     - own utilization check, CI floorplan check
   * - Routing layers
     - M7 and below
     - M2 to M7; 0 router violations
     - sign-off routing
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 judged DRC violations; LVS passed
     - sign-off drc and lvs
   * - Static IR drop
     - < 2% per rail
     - VDD 0.64%, VSS 0.65%
     - sign-off ir
   * - Equivalence of RTL and netlists
     - a proof
     - sign-off rtl and equiv pass
     - sign-off rtl and equiv, make ci-equivalence
   * - Gate-level simulation
     - every bench run on both netlists
     - 24 of 24
     - sign-off gatesim
   * - Scan chains, gates open in shift
     - 8 chains flush
     - 0 broken chains, 0 closed gates
     - own scan shift check
   * - Control outputs and gate enables after each reset
     - none unknown
     - 0 outputs, 0 gates unknown
     - own reset check
   * - Detector period, sectors buffered ahead
     - <= 21,000 cycles per sector
     - 18,608
     - sign-off goals
   * - Sectors dropped at line rate
     - 0
     - 0 of 4
     - sign-off goals
   * - Mutants caught
     - 85% over all, 70% in control
     - 93.3%, 95.0%
     - sign-off mutants
   * - Line and branch coverage
     - 90% each
     - 99.6%, 99.3%
     - sign-off coverage
   * - Power at TT, workload run
     - at most 97.0 mW
     - 92.80 mW
     - sign-off power and goals
   * - Standard-cell area
     - recorded
     - 14,145 um2
     - sign-off
   * - Hand-off views against the routed netlist
     - within 5 ps per port check
     - 0 of 13 failed; models within 0.59 ps
     - own views check

Closed in release 3.0
---------------------

Runs R15 to R18 closed:

* the power re-spin: 92.80 mW against the goal of 97.0 mW set before the
  first gated layout, with the outline, pins, pin order, macro places and the
  abstract of release 2.1;
* review findings CG-1 to CG-7 of the clock gating (Tautog-ITD design review,
  section Clock gating), each with its test or run;
* the merge of release 2.1 into rtl/ and tests/, with the lock passing on the
  merged tree (``signoff lock`` in the main checkout), the fifteen top-level
  runs, the unit benches, the parser's mutants and the command port's bad
  inputs (run R15);
* release 2.1's padded memory inputs about 42 um from their pins: the hold
  repair now pads memory inputs beside their pins.

Departures from the plan of release 3.0
---------------------------------------

The design file lists twelve runs, not fifteen, because the sign-off takes at
most twelve there (a design file of fifteen fails its design check with "15
runs (at most 12)"). The three command port runs stand in a second bench of the
same top, which the sign-off uses for coverage and mutants but does not judge
as runs, and tests/run_bench.sh with no run names runs and judges all fifteen.
The equivalence proof of CI goes through a synthesis with gating off, because a
direct job from the RTL to the gated netlist with the gating hints ended
without an answer (tools notes, section Equivalence). Synthesis left some
selected banks without gates (the window fetch buffers and the command queue,
judged late or untimed, and at four engines the ADC FIFO storage, the detect
sequencer's win_cmd, the LLR writer queues and the beat FIFO storage). The
smoother's instantiated gate is resized by the layout's repair within the LVT
family. eco/make_port_cases.py stays, because the locked command port cases
name it as their generator.

Weaknesses of release 3.0
-------------------------

These pass their limits and stand in release 3.1 too. The saving estimate rests
on table energies and the memories' stated power. The DRC deck samples windows
of the die. IR drop assumes ideal supplies at the M7 pins, and the memories'
power and timing are estimates from their stated and typical-only views. The
sign-off's extraction reads memory inputs some 5 ps lower than the flow's,
which the memory pads' aim of 18 ps covers. The sign-off mutant check counts
survivors that only unit benches catch. No bench run toggles scan_clk. The
late-resolving det reset synchronizer and the det reset of one fab_clk cycle
are tested in the parser's unit bench only. The five equivalent mutants of the
parser rest on written arguments. The recovery after det reset was measured
with plain synchronizers at the bench's clock phases, so its 30.5 ns worst case
is derived. The shift timing models leave scan_en free to avoid a defect of the
model writer. One SPEF serves all three corners, because the kit has one set of
RC rules.

Release 2.1
===========

Release 2.1 is built from commit 1b85e18, run R14. ``make signoff`` on a clean
clone of that commit rebuilds release 2.0, applies the ECO and signs off both.
In run R14 it ended ``SIGNOFF PASS itd: 27 passed`` and ``SIGNOFF PASS itd_eco:
29 passed``, with the own checks (0 of 8 failed) and the views check (0 of 13
failed) passing on the ECO's layout. The release bars of itd_eco end
``SIGNOFF PASS itd_eco: 30 passed``, and three DRC draws (the default and seeds
11 and 12, 180 windows each) found no judged violation. The only CI runs of this
release ran beside other runs, so the 20-minute aim was not shown to hold. The
ECO's stages and its sign-off configuration itd_eco left the main line with
release 3.0's merge.

What changed, and why
---------------------

Release 2.0 passed the whole sign-off, but its timing models at SS gave the
command input cmd_data[30] an input hold 5.70 ps more pessimistic than the
routed netlist, against the views check's 5 ps. Every used command input ran
through the parser's opcode decode into 27 registers on reconverging paths,
and the model writer times a gate whose inputs carry one signal differently
from the timer. Release 2.1 gives the command port a port register, so that
each of the 24 used command bits, and the accepted flag from cmd_valid and
cmd_ready, enters exactly one flop behind its port buffer. cmd_ready is
unchanged, and a configuration command takes effect one fab_clk edge later.
Every outcome that the interface specification states for a command taken at
the port is kept. The Tautog-ITD interface specification, section Port
register, and the detector specification, section Command port, give the
details and the figures that moved (a configuration window of about 2 and
5 ns, a resync lead of about 5 ns).

This is the one reason for which release 2.1 changes the RTL after release
2.0's freeze (section Release 2.0). The change is made as a functional ECO, so
rtl/ itself stays at f6198cf and the outline does not change. The RTL,
testbench and scripts of release 2.0 are not edited, so make rebuilds its
database (run R11's) from them. The RTL change is eco/command_port.patch, and
the test changes are patches in eco/ too. make applies them to a copy in
build/eco/src, synthesizes the copy with the frozen synthesis script, and runs
the ECO's stages on release 2.0's final database:

.. list-table::
   :header-rows: 1

   * - Stage (database in build/eco/)
     - What it does
   * - 7_1_memory
     - pads the memory inputs that eco/memory_hold_pins.txt lists, those
       under the specification's 11 ps of hold in release 2.0's sign-off, on
       the sign-off's own parasitics
   * - 7_2_netlist
     - copies the fan-in cones of the changed registers from the new netlist
       by register name, mapping port inputs to the nets behind the kept port
       buffers, and sweeps the old decode
   * - 7_3_place, 7_4_clock_scan
     - places the new cells in free rows beside the parser with every cell of
       release 2.0 locked, clocks the new flops through one added buffer of
       the leaf driver's cell, and stitches them into chain 6
   * - 7_5_route, 7_6_hold
     - routes the changed nets incrementally, and repairs hold only at the
       patch's own endpoints
   * - 6_final
     - puts the fill back and checks routes, wiring, antennas and the grid

In a checkout of 1b85e18, ``make eco`` builds the ECO's final database, ``make
eco-gds`` its GDS, ``make eco-views`` the hand-off views of release 2.1, and
``make eco-signoff`` signs it off as itd_eco (signoff/itd_eco.toml) and runs
the own checks and the views check on it. itd_eco has the same limits as itd, a
[frozen] table whose start is release 2.0's final DEF (ports, pins, pin order,
outline, placement and clock tree kept), and goals of its own on the cells
added, removed and moved and the nets rerouted, set from a written count
before its first sign-off run (run record "R13 First ECO run").

The port register moved these figures against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R11)
     - Release 2.1 (R14)
   * - Views check
     - 2 of 13 failed, largest model difference 5.70 ps
     - 0 of 13 failed, models within 0.88 ps
   * - cmd_data's input hold at SS, func model against the routed netlist
     - 5.70 ps more pessimistic (cmd_data[30])
     - within 0.13 ps
   * - Command inputs' hold at SS
     - 52.8 ps through the old decode
     - 18.6 ps
   * - Worst memory input hold at FF, sign-off
     - 10.6 ps
     - 11.4 ps

Figures of release 2.1
----------------------

Figures are from run R14, the release build of 2.1 (``make signoff`` on a
clean clone of commit 1b85e18), for itd_eco, the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Check
   * - Setup, func, SS / TT / FF (det_clk binds at SS)
     - slack >= 0 at 1.0 GHz
     - +55.8 / +324.1 / +410.3 ps; TNS 0
     - sign-off slack
   * - Hold, func, SS / TT / FF
     - slack >= 0
     - +20.2 / +21.7 / +11.4 ps
     - sign-off slack
   * - Setup and hold, shift, SS / TT / FF
     - slack >= 0
     - setup +6.43 / +6.60 / +6.69 ns; hold +41.4 / +24.6 / +11.4 ps
     - sign-off slack
   * - Hold margin for flat chip timing, both modes, SS / TT / FF
     - 6 ps at registers, 11 ps at memory inputs
     - worst at FF: 14.2 ps at registers, 12.5 ps at memory inputs (sign-off
       11.4 ps at memory inputs)
     - own hold check, sign-off slack
   * - Clock skew per domain, SS / FF
     - < 80 ps
     - det 36.6 / 22.0, fab 10.3 / 8.6, adc 4.2 / 2.7, scan_clk 36.6 / 22.0 ps
     - own clock check
   * - Insertion delay, SS / FF
     - <= 350 ps
     - det 319.2 / 190.7, fab 295.0 / 184.9, adc 276.9 / 173.3,
       scan_clk 324.4 / 193.3 ps
     - own clock check
   * - det_clk and fab_clk mean insertion, SS / FF
     - within 40 ps
     - 0.5 / 6.6 ps
     - own clock check
   * - Hold buffers and delay cells
     - < 10% of cell area
     - 0.5% (1,087 cells, 82.2 um2), the ECO's final routed database
     - own hold-area check
   * - SLVT cells
     - <= 32%
     - 0%
     - own SLVT check
   * - Die area
     - <= 87,569 um2
     - 87,569 um2 (295.92 x 295.92 um)
     - sign-off goals
   * - Starting utilization
     - 53%
     - 53.1% (release 2.0's floorplan, which the ECO keeps)
     - own utilization check
   * - The ECO against release 2.0's layout
     - goals of its own: at most 122 cells added, 57 removed, 0 moved, 294
       nets rerouted; ports, pins, outline, placement and clock tree kept
     - 94 added, 57 removed, 0 moved, 0 resized, 242 nets rerouted; no
       change to what is kept
     - sign-off frozen and goals
   * - Routing layers
     - M7 and below
     - M2 to M7; 0 router violations, opens or shorts
     - sign-off routing
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 judged DRC violations (180 of 900 windows); LVS passed (no antenna
       rules in the kit)
     - sign-off drc and lvs
   * - Static IR drop
     - < 2% per rail
     - VDD 1.09%, VSS 0.95% (supplies ideal at the M7 pins)
     - sign-off ir
   * - Equivalence of RTL and routed netlist
     - a proof
     - full proof against the patched RTL: 22,248 of 22,248 register next
       states, 308 outputs, 744 memory inputs; the routed netlist equal to
       the resynthesized netlist
     - sign-off rtl and equiv
   * - Gate-level simulation
     - every bench run on both netlists
     - 24 of 24 (12 runs, resynthesized and final netlists, 4 start states)
     - sign-off gatesim
   * - Scan chains
     - 8 chains flush
     - 0 broken chains in the ECO's final netlist (chain 6 with the 26 new
       flops)
     - own scan shift check
   * - Control outputs after reset
     - none unknown
     - 0 unknown, patched RTL and final netlist
     - own reset check
   * - Detector period, sectors buffered ahead
     - <= 21,000 cycles per sector
     - 18,608
     - sign-off goals, detector_period run
   * - Sectors dropped at line rate
     - 0
     - 0 of 4; 21,066 cycles per detected sector, latency 18,935
     - sign-off goals, workload run
   * - Recovery after det reset
     - ADC words taken from 35 ns, commands when cmd_ready is high
     - ADC words from 16.9 ns, commands at 5.7 ns (third fab_clk edge)
     - reset_det run
   * - Command port runs of release 2.1
     - the interface specification's outcomes
     - 3 of 3 runs pass; configuration window measured at 2.207 and 2.423 ns
     - sign-off bench (extra bench), eco/run_port_cases.sh
   * - Mutants caught
     - 85% over all, 70% in control
     - 28 of 30 (27 by the locked runs alone), 19 of 20
     - sign-off mutants
   * - Line and branch coverage
     - 90% each
     - 99.6%, 99.3%
     - sign-off coverage
   * - Power at TT, workload run
     - none set
     - 107.59 mW
     - sign-off power
   * - Hand-off views against the routed netlist
     - within 5 ps per port check
     - 13 of 13 checks pass; models within 0.88 ps, cmd_data's input hold
       within 0.13 ps at SS
     - own views check

Closed in release 2.1
---------------------

Runs R13 and R14 closed:

* views_func_model_ss and views_shift_model_ss: with the port register every
  timing model lies within 0.88 ps of the routed netlist, and cmd_data's input
  hold within 0.13 ps at SS (tools notes, section Hand-off views);
* the sign-off's hold at release 2.0's memory inputs: the two inputs under
  11 ps at FF (u_group_a0 wd_in[33] at 10.6 ps, u_group_b1 wd_in[32] at
  10.9 ps) are padded, and the worst memory input now reads 11.4 ps;
* review findings EC-1 to EC-10 of the registered command port (Tautog-ITD
  design review, section Registered command port), each with its test or run.

Weaknesses of release 2.1
-------------------------

These pass their limits. The DRC deck samples windows of the die. IR drop
assumes ideal supplies at the M7 pins, and the memories' power and timing are
estimates from their stated and typical-only views. The sign-off's worst memory
input at FF has 11.4 ps against the 11 ps margin. The two padded memory inputs
got buffers about 42 um from their pins, because the rows beside the memories
are full, and now have 47 ps of hold at FF. The command inputs' hold at SS is
18.6 ps, down from 52.8 ps through the old decode. The sign-off mutant check
counts survivors that only unit benches catch. No bench run toggles scan_clk.
The late-resolving det reset synchronizer and the det reset of one fab_clk
cycle are tested in the parser's unit bench only, because the top-level bench
cannot force them. The five equivalent mutants of the parser rest on written
arguments, not proofs. The recovery after det reset was measured with plain
synchronizers at the bench's clock phases, so its 30.5 ns worst case is
derived. The shift timing models leave scan_en free to avoid a defect of the
model writer and carry arcs on scan_en that the hand-off constraints switch
off. One SPEF serves all three corners, because the kit has one set of RC
rules.

Release 2.0
===========

Release 2.0 is built from commit 5f44c31, run R11. The commits after it up to
c07638b change only documents, run records and unit benches. Its verdict is
**not signed off in full**. ``make signoff`` from a clean clone ends
``SIGNOFF PASS`` with 28 checks passed and the own checks passing, and the
views check fails two of its 13 checks: the func and shift timing models at SS
are 5.70 and 5.68 ps more pessimistic than the routed netlist on
cmd_data[30]'s input hold, against the check's 5 ps. Release 2.1 closes them.
make still rebuilds release 2.0 from the same sources and signs it off as itd,
and its views are built in build/flow/views but no longer committed.

The release bars, ``signoff run signoff/itd.toml --release`` on the build of
R11, end ``SIGNOFF PASS itd: 29 passed``, the record check among them (21 of 21
figures within 2% of runs/signoff.csv). The DRC deck samples 180 of the die's
900 windows. On the release layout it ran three draws, the default and seeds
11 and 12: 540 windows, 292 of them distinct by their layout, and no judged
violation in any.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit f6198cf, the last change to rtl/.
It changed after the freeze of release 1.x (b8353bd) for two reasons:

* three engines cannot meet the specification's throughput (run R09: 24,704
  cycles per sector and one sector in four dropped at line rate), so the top's
  default is now four engines, with the define ITD_ENGINES for another count
  (04ea8f8);
* synthesis at four engines estimated det_clk missed by 111 ps on the engines'
  window split, the long division of the window number by 3: it is now a
  prefix tree of mod-3 residues with the same two-cycle latency (f6198cf), and
  with synthesis aiming at 95% of the period the estimate meets det_clk with
  37 ps to spare at four engines and 68 ps at three (run R10).

The outline of the four-engine grade is fixed from that netlist at 53%
starting utilization: a die of 295.92 x 295.92 um (87,569 um2) around a core
of 293.76 x 293.76 um (86,295 um2), 53.06% on 92,072 standard cells and the ten
memories. The three-engine grade keeps the outline of release 1.x. A later RTL
change needs a reason from a report, a review or a failing test.

The fourth engine moved these figures against release 1.1 (run R10's record,
whose layout run R11 repeats):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R09), three engines
     - Release 2.0 (R11), four engines
   * - bench_sector_cycles (goal at most 21,000)
     - 24,704
     - 18,608
   * - bench_dropped_sectors (goal 0)
     - 1
     - 0
   * - Setup / hold slack, sign-off
     - +80.7 ps SS / +11.5 ps FF
     - +55.8 ps SS / +10.6 ps FF
   * - Standard cells, synthesized / routed area
     - 71,440 / 11,794 um2
     - 92,072 / 15,137 um2
   * - Die
     - 82,530 um2
     - 87,569 um2
   * - Power at TT, workload run
     - 94.98 mW
     - 107.55 mW

Figures of release 2.0
----------------------

Figures are from run R11.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Check
   * - Setup, func, SS / TT / FF (det_clk binds at SS)
     - slack >= 0 at 1.0 GHz
     - +55.8 / +324.1 / +410.3 ps; TNS 0
     - sign-off slack
   * - Hold, func, SS / TT / FF
     - slack >= 0
     - +20.8 / +21.3 / +10.6 ps
     - sign-off slack
   * - Setup and hold, shift, SS / TT / FF
     - slack >= 0
     - setup +6.43 / +6.60 / +6.69 ns; hold +41.4 / +24.6 / +10.6 ps
     - sign-off slack
   * - Hold margin for flat chip timing, both modes, SS / TT / FF
     - 6 ps at registers, 11 ps at memory inputs
     - worst at FF: 14.2 ps at registers, 11.8 ps at memory inputs
     - own hold check
   * - Clock skew per domain, SS / FF
     - < 80 ps
     - det 36.5 / 22.0, fab 11.4 / 8.5, adc 4.2 / 2.7, scan_clk 37.4 / 22.0 ps
     - own clock check
   * - Insertion delay, SS / FF
     - <= 350 ps
     - det 319.2 / 190.7, fab 293.0 / 183.6, adc 276.9 / 173.3,
       scan_clk 324.4 / 193.3 ps
     - own clock check
   * - det_clk and fab_clk mean insertion, SS / FF
     - within 40 ps
     - 0.0 / 6.4 ps
     - own clock check
   * - Hold buffers and delay cells
     - < 10% of cell area
     - 0.5% (1,084 cells, 82.0 um2), final routed database
     - own hold-area check
   * - SLVT cells
     - <= 32%
     - 0%
     - own SLVT check
   * - Die area
     - <= 87,569 um2
     - 87,569 um2 (295.92 x 295.92 um)
     - sign-off goals
   * - Starting utilization
     - 53%
     - 53.1%
     - own utilization check
   * - Routing layers
     - M7 and below
     - M2 to M7; 0 router violations, opens or shorts
     - sign-off routing
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 judged DRC violations (180 of 900 windows); LVS passed (no antenna
       rules in the kit)
     - sign-off drc and lvs
   * - Static IR drop
     - < 2% per rail
     - VDD 1.09%, VSS 0.95% (supplies ideal at the M7 pins)
     - sign-off ir
   * - Equivalence of RTL and routed netlist
     - a proof
     - full proof: 22,223 of 22,223 registers, 308 outputs, 744 memory
       inputs
     - sign-off rtl and equiv
   * - Gate-level simulation
     - every bench run on both netlists
     - 24 of 24 (12 runs, synthesized and final netlists, 4 start states)
     - sign-off gatesim
   * - Scan chains
     - 8 chains flush
     - 0 broken chains in the final netlist
     - own scan shift check
   * - Control outputs after reset
     - none unknown
     - 0 unknown, RTL and final netlist
     - own reset check
   * - Detector period, sectors buffered ahead
     - <= 21,000 cycles per sector
     - 18,608
     - sign-off goals, detector_period run
   * - Sectors dropped at line rate
     - 0
     - 0 of 4; 21,066 cycles per detected sector, latency 18,935
     - sign-off goals, workload run
   * - Recovery after det reset
     - ADC words taken from 35 ns, commands when cmd_ready is high
     - ADC words from 16.9 ns, commands at 5.7 ns (third fab_clk edge)
     - reset_det run
   * - Mutants caught
     - 85% over all, 70% in control
     - 27 of 30 (one proved equivalent), 19 of 20 (one proved equivalent)
     - sign-off mutants
   * - Line and branch coverage
     - 90% each
     - 99.6%, 99.3%
     - sign-off coverage
   * - Power at TT, workload run
     - none set
     - 107.55 mW
     - sign-off power
   * - Hand-off views against the routed netlist
     - within 5 ps per port check
     - constraints 0.05 ps; models at TT and FF within 4.04 ps; models at
       SS 5.70 (func) and 5.68 ps (shift), open
     - own views check

Closed in release 2.0
---------------------

Runs R10 and R11 closed both throughput goals, met by four engines, and the
engines' window split, which no longer limits det_clk in synthesis. The engine
slices are sized on their area after scan, west of the write-back corridor,
with the floorplan and the CI floorplan check failing on overlapping regions
(review findings FE-1 and FE-2). scan_clk insertion at SS is 324.4 ps, down
from 374.4 ps on the first four-engine clock tree (FE-4).

Release 1.1
===========

Release 1.1 is built from commit d268924, run R09. The commits after it change
only documents and run records. Its verdict is **not signed off**. ``make
signoff`` from a clean clone ends ``SIGNOFF OPEN`` with 27 checks passed, the
own checks and the views check passing, and only the two throughput goals open.
The release bars were not run for 1.1, because they fail on any open item and
both goals are open.

The throughput figure of release 1.0 came from sectors offered at line rate,
so it could never go below the 21,065 cycles of a sector at line rate, above
the goal of 21,000. The testbench now measures the detector's own period in a
run of its own, with sectors offered faster than line rate, and counts the
sectors dropped at line rate in the workload run, against a new goal of none
(detector specification, section Throughput figure). The bench no longer
assumes three engines, and it measures the recovery after det reset. The RTL
and the layout did not change, and the final DEF is R08's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R08)
     - Release 1.1 (R09)
   * - bench_sector_cycles (goal at most 21,000)
     - 31,600, period at line rate
     - 24,704, detector period run
   * - bench_dropped_sectors (goal 0)
     - not measured
     - 1 of 4
   * - bench_det_recovery_word_ps
     - not measured (30,500 derived)
     - 16,892
   * - bench_det_recovery_command_ps
     - not measured
     - 5,700

Runs R07 to R09 closed, in releases 1.0 and 1.1, the hold margins that the
specification derives for flat chip timing, a full equivalence proof, commands
at det reset and overlapping det and fab resets, the throughput figures, the
clock trees at FF, and the recovery after det reset, measured.

Release 1.0
===========

Release 1.0 is built from commit 1ca3b59, run R08. The commits after it change
only documents and run records. Its verdict is **not signed off**. ``make
signoff`` from a clean clone ends ``SIGNOFF OPEN`` with 28 checks passed, and
the release bars, ``signoff run signoff/itd.toml --release``, end ``SIGNOFF
FAIL`` with 29 checks passed and one failed, goals. That check fails only
because the throughput goal listed in signoff/pending is open: 31,600 det_clk
cycles per detected sector against 21,000. Its cause is the engine count.
Three engines detect a buffered sector in 24,704 cycles, above the 21,065
cycles in which a sector arrives at line rate, so one sector in three is
dropped. A fourth engine would take the block to about 90,000 synthesized
cells against the planned 48,000 instances, and the requirements accept three
engines at a lower sample rate. No other release bar fails.

Its figures are in the run records "R07 Clean closure run" and "R08 Release
1.0", and its hand-off views are those of commit 1ca3b59. The main ones, from
run R08:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R08)
   * - Setup at SS, hold at FF, sign-off
     - +80.7 ps, +11.5 ps
   * - Synthesized cells, standard-cell area, die
     - 71,440, 11,794 um2, 82,530 um2
   * - Power at TT, workload run
     - 94.98 mW
   * - Static IR drop
     - VDD 0.71%, VSS 0.60%
   * - Cycles per detected sector at line rate
     - 31,600 (goal at most 21,000)

The DRC deck samples 169 of the die's 841 windows. On the release layout it
ran three draws, the default and seeds 11 and 12: 507 windows, 265 of them
distinct, and no judged violation in any.

Open items, with their reasons: the throughput goal, above, and the weaknesses
that R08's record lists, none of which failed a limit.

Three-engine grade
==================

``make NUM_ENGINES=3`` builds three engines on the outline of release 1.x (die
287.28 x 287.28 um, 82,530 um2) in build/flow_e3 with the same gating
settings, and ``make signoff NUM_ENGINES=3`` signs it off as the variant itd-e3
(``signoff run signoff/itd.toml -D grade=e3 -D tag=-e3``), with the RTL built
through the define ITD_ENGINES=3 (design_e3.json). Its views are built but not
committed, its pins are placed anew, and it has no power goal. At three engines
synthesis also takes the enables of the beat FIFO storage and the LLR writer
queues, 486 gates in all. Its extra bench runs the command port runs with
command_reset_edges_e3 in place of command_reset_edges, whose expected beats
follow four engines' pace, and the four token queue runs.

Three engines cannot meet the throughput goals. At one sample per engine per
cycle they need at least 2 x 36,864 / 3 = 24,576 cycles per sector, and they
take 24,704, with one sector in four dropped at line rate. Both goals stand in
signoff/pending narrowed to itd-e3.

.. list-table::
   :header-rows: 1

   * - Release, run, commit
     - Verdict
     - Setup at SS, hold at FF
     - Power at TT
     - Cells from synthesis
   * - 3.6, R49, 9e0a850
     - ``SIGNOFF OPEN itd-e3``, 27 passed (the lock among them), open only on
       the two throughput goals; own checks 0 of 9 failed; views check
       passed; extra runs 7 of 7
     - +54.9 ps, +10.4 ps
     - 85.62 mW
     - 66,039
   * - 3.6, R45, 7aca3b9
     - ``SIGNOFF OPEN itd-e3``, 27 passed (the lock among them), open only on
       the two throughput goals; own checks 0 of 9 failed; views check
       passed; extra runs 7 of 7
     - +54.9 ps, +10.4 ps
     - 85.62 mW
     - 66,039
   * - 3.6, R42, 0041e96
     - ``SIGNOFF OPEN itd-e3``, 26 passed, lock not applicable, open only on
       the two throughput goals; own checks 0 of 9 failed; views check
       passed; extra runs 7 of 7
     - +54.9 ps, +10.4 ps
     - 85.62 mW
     - 66,039
   * - 3.5, R38, d2373fc
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 0 of 9 failed; views check passed; extra runs 6 of 6
     - +34.6 ps, +11.3 ps
     - 84.69 mW
     - 66,001
   * - 3.4, R34, 7a31919
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 0 of 9 failed; views check passed; extra runs 5 of 5
     - +39.1 ps, +13.3 ps
     - 84.71 mW
     - 64,877
   * - 3.2, R28, b3c7123
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 1 of 9 failed (clock depth of a gated register);
       views check passed
     - +55.5 ps, +13.7 ps
     - 84.20 mW
     - 63,927
   * - 3.1, R24, f4dc462
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 1 of 9 failed (spare check); views check passed
     - +44.9 ps, +12.9 ps
     - 84.17 mW
     - 63,927
   * - 3.0, R19, f6b3514
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 0 of 8 failed; views check passed
     - +69.8 ps, +13.3 ps
     - 84.50 mW
     - 63,927
   * - 2.0, R12, 5f44c31
     - ``SIGNOFF OPEN itd-e3``, 26 passed, open only on the two throughput
       goals; own checks 0 of 8 failed; views check passed
     - +49.1 ps, +10.8 ps
     - 94.90 mW
     - 71,766

In release 3.1 the spare stage gave the grade 83 groups from the same scripts
and settings. Its own spare check fails on two items, listed in
signoff/pending: eight repair buffers at the top of the write-back pocket lie
up to 23.52 um from a group (limit 21 um), and the 1,245 usable spares are
1.95% of the grade's cells, above the plan's 1.3 to 1.6%, because the lattice
follows the rows' area, which is close to the four-engine outline's, while the
cells are fewer. Its other own checks pass.

In release 3.2 the grade's groups hold 13 usable cells, and the spare stage
holds the rows of each placement region within reach as well as the cells. Its
77 groups are 1.57% of its cells, every logic cell of the final layout lies
within 20.41 um of one, and both spare rows left signoff/pending (run R28). Its
own clock check now fails on the depth of one gated register (7 clock cells
against 6), listed in signoff/pending as itd_e3_clock_depth_gated.

Up to release 2.1 the three-engine grade had no port register. Release 2.1
signed off the four-engine grade alone, and from release 3.0 on both grades are
built from one tree.
