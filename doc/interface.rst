==================================
Tautog-ITD interface specification
==================================

The block ``itd`` takes four-sample ADC words on its west edge, takes command
words and sends LLR beats on its east edge, and passes the decoder's write-back
bus from its north edge to its south edge. The LLR values follow from the
samples, the sector's configuration and the carried offset by the rules in the
Tautog-ITD detector specification, section Detection algorithm. This document
gives the rest of what you see at the ports and the configuration registers of
release 3.5, including the outcome wherever two requests can meet.

Ports
=====

All ports are sampled and driven at rising edges of the clock given. Each output
is driven from registers of its clock domain, and no input reaches an output
without passing a register. Each used command input enters exactly one flop,
the port register given in Commands and configuration, section Port register.

.. list-table::
   :header-rows: 1
   :widths: 15 6 7 10 42 20

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - During reset
   * - adc_clk
     - in
     - 1
     -
     - ADC word clock, 437.5 MHz, asynchronous to the others
     -
   * - adc_rst_n
     - in
     - 1
     -
     - adc_clk domain reset, active low
     -
   * - adc_data
     - in
     - 24
     - adc_clk
     - four samples, sample i in bits 6i+5 to 6i, sample 0 earliest
     - discarded in adc and det reset
   * - adc_valid
     - in
     - 1
     - adc_clk
     - word valid, no back-pressure
     - as adc_data
   * - det_clk
     - in
     - 1
     -
     - detector clock, 1.0 GHz
     -
   * - det_rst_n
     - in
     - 1
     -
     - det_clk domain reset, active low
     -
   * - fab_clk
     - in
     - 1
     -
     - fabric clock, 500 MHz, det_clk divided by two outside the block with
       its rising edges on det_clk's even rising edges
     -
   * - fab_rst_n
     - in
     - 1
     -
     - fab_clk domain reset, active low
     -
   * - cmd_data
     - in
     - 32
     - fab_clk
     - command word
     - ignored
   * - cmd_valid
     - in
     - 1
     - fab_clk
     - command word offered
     - ignored
   * - cmd_ready
     - out
     - 1
     - fab_clk
     - block takes the word
     - 0 in fab and det reset
   * - llr_data
     - out
     - 40
     - fab_clk
     - eight LLRs, LLR i of the beat in bits 5i+4 to 5i
     - no meaning while llr_valid is 0
   * - llr_last
     - out
     - 1
     - fab_clk
     - last beat of a sector, also set on drop and marker beats
     - 0 in fab reset
   * - llr_drop
     - out
     - 1
     - fab_clk
     - drop or marker beat
     - 0 in fab reset
   * - llr_valid
     - out
     - 1
     - fab_clk
     - beat offered
     - 0 in fab reset
   * - llr_ready
     - in
     - 1
     - fab_clk
     - decoder takes the beat
     - ignored in fab reset
   * - wb_in
     - in
     - 264
     - fab_clk
     - write-back bus from the north
     - ignored in fab reset
   * - wb_out
     - out
     - 264
     - fab_clk
     - wb_in two cycles later, to the south
     - 0 in fab reset
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 100 MHz
     -
   * - scan_mode
     - in
     - 1
     -
     - 0 in func, 1 in shift, static within a mode
     -
   * - scan_en
     - in
     - 1
     -
     - 0 in func, 1 in shift, static within a mode
     -
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
     -
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, no meaning in func
     -

ADC input
=========

A word is taken at every rising adc_clk edge at which adc_valid is high. The
port has no back-pressure. Each sample is a 6-bit two's complement value, and
sample k of a sector is sample k mod 4 of the sector's valid word k / 4.
adc_valid may be low in any cycle, inside a sector too, and only valid words
count. One valid word per adc_clk cycle is the top zone's 1.75 GS/s, and a
sector then takes 21,065 ns. adc_clk may stop. A word sampled at the last edge
before it stops reaches the ingest after the clock resumes.

Sector framing
--------------

The ingest is either framing or discarding. After adc reset and after det reset
it discards all ADC words. A resync command sets it framing, and the next valid
word that reaches det_clk begins a sector. A sector is 9,216 valid words, and
the valid word after them begins the next sector.

When a sector begins, it claims a free sample group. If neither group is free,
the sector is dropped whole, which means its 9,216 words are discarded and it is
sent as one drop beat. A group is free again once the engines have read the last
samples of the sector in it.

Commands and configuration
==========================

A command word is taken at every rising fab_clk edge at which cmd_valid and
cmd_ready are both high. cmd_ready is 0 while fab reset or det reset is in
effect, and it rises at the second rising fab_clk edge after the later of
fab_rst_n and det_rst_n rises, so the first command can be taken at the third.
Otherwise it is 1, and the block takes one command per fab_clk cycle. Commands
act in the order taken. Bits 31:28 hold the opcode, and bits that a command does
not use are ignored. When det_rst_n falls, cmd_ready is 0 from the third fab_clk
edge after the fall (the fourth if the synchronizer resolves late), and a
command taken at the first or second edge acts as given in Resets, section
Commands at det reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Opcode
     - Command
     - Fields and action
   * - 1
     - taps
     - g0 in bits 4:0, g1 in 9:5, g2 in 14:10, g3 in 19:15, each 5-bit two's
       complement
   * - 2
     - spacing
     - sp in bits 2:0
   * - 3
     - iterations
     - bits 1:0 = 1 or 2 set the count, 0 and 3 leave it unchanged
   * - 4
     - resync
     - sector resynchronisation, acts at once
   * - 0, 5 to 15
     -
     - taken and ignored

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Register
     - Format
     - Reset value
     - Set by opcode
   * - Taps g0, g1, g2, g3
     - 5-bit two's complement each
     - 4, 12, 8, 2
     - 1
   * - Offset spacing sp
     - 3 bits unsigned
     - 2
     - 2
   * - Iteration count
     - 1 or 2
     - 2
     - 3

The registers are in the fab_clk domain and only fab reset returns them to their
reset values. They cannot be read back.

Port register
-------------

The command port is registered. At every rising fab_clk edge each used bit of
cmd_data is loaded into a flop of its own, and the accepted flag is loaded with
cmd_valid and cmd_ready, whether a command is taken at that edge or not.
cmd_data[27:20] are not used and have no flop. The decode and the
configuration registers work from the port register, so a command taken at
fab_clk edge F changes its configuration register at the next edge, 2 ns
later. cmd_ready is the same as without the register, and the block takes
commands at the same edges.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Register
     - Loaded from
     - Flops
     - Reset
   * - Opcode
     - cmd_data[31:28]
     - 4
     - none
   * - Field
     - cmd_data[19:0]
     - 20
     - none
   * - Accepted flag
     - cmd_valid and cmd_ready
     - 1
     - none, 0 after the first edge of fab or det reset because cmd_ready is
       then 0

Every outcome that this document states for a command taken at the port is the
same as in release 2.0, which had no port register. Only the figures that time
a command against the ADC words move by the 2 ns of the register, which are the
configuration window in Configuration capture and the lead of a resync in
Resynchronisation.

A command taken at the last edge before fab reset takes effect reaches the
configuration registers while they are in reset. Its configuration is
overwritten by the reset values, as in release 2.0, and a resync is still acted
on.

Configuration capture
---------------------

All three registers are captured together when a sector's first ADC word reaches
det_clk. The captured values stay with the sector's sample group and are used
when the sector is detected. A command taken later therefore affects only
sectors that begin later. Measured at the ports, a command taken at a fab_clk
edge applies to every sector whose first valid word is sampled at the ADC port
later than 2 ns before that edge, and to none whose first word was sampled 5 ns
or more before it. The ADC word takes longer to reach the capture than the command
does, and the Tautog-ITD detector specification, section Ingest, derives these
figures. For a first word in between, the configuration is captured either
before or after the command as a whole, and two commands sent close together can
thus give a sector the new taps and the old spacing. To be sure of the outcome,
keep each configuration command at least 100 ns away from any sector's first
valid word, for example by sending it in the middle of a sector.

A sector that began before a fab reset keeps what it captured. For this, fab
reset acts as a command taken at the second fab_clk edge after fab_rst_n falls
(the third if the synchronizer resolves late). Sectors that begin after it use
the reset values until new commands arrive.

LLR output
==========

Beats
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Beat
     - llr_drop
     - llr_last
     - llr_data
   * - Data beat
     - 0
     - 1 on beat 4,607 of the sector, else 0
     - LLRs 8b to 8b+7 of beat b, LLR 8b+i in bits 5i+4 to 5i
   * - Drop beat
     - 1
     - 1
     - 0
   * - Marker beat
     - 1
     - 1
     - 1 (bit 0 set, the rest 0)

A detected sector is 4,608 data beats in sample order. Each LLR is 5-bit two's
complement, and a positive value means bit 1 is more likely.

.. list-table:: LLR range at the port
   :header-rows: 1
   :widths: 40 30 30

   * - Build
     - Range
     - Field 10000
   * - Releases 3.3 and 3.4, four engines
     - -15 to 15
     - never sent
   * - Three-engine grade
     - -16 to 15
     - sent for -16

From release 3.3 on an LLR of -16 from the detector is sent as -15, so every LLR
has a 4-bit magnitude, and every other value is sent as it is. The three-engine
grade has no such fix and still sends -16.

Handshake
---------

* A beat is taken at every rising fab_clk edge at which llr_valid and llr_ready
  are both high. The block offers at most one beat per fab_clk cycle.
* Once llr_valid is 1, llr_valid, llr_data, llr_last and llr_drop keep their
  values until the beat is taken, whatever happens in det_clk, det reset
  included. Only fab reset withdraws a beat.
* llr_valid rises without waiting for llr_ready. llr_ready may change in any
  cycle and may stay low for any time.
* While llr_valid is 0 the other three outputs carry no meaning.

With llr_ready held high, a sector's beats come one per fab_clk cycle, except
where the output stage waits for windows that are not yet written. The four
engines of the default grade write a window per 8 det_clk cycles in a sector's
last iteration, which is the port's pace of four beats in four fab_clk cycles.
The three-engine grade writes a window per 10.7 det_clk cycles. Over a detected
sector, from its first beat to its last, the block offers at least 0.95 beats
per fab_clk cycle at four engines and at least 0.74 at three. To keep the top
zone's line rate, the decoder must take beats in at least 4,608 of every 10,532
fab_clk cycles on average (44%). Below that, sectors are dropped. The
three-engine grade drops some sectors at line rate whatever the decoder does
(see the Tautog-ITD detector specification, section Cycle budget).

Stream order
------------

The block keeps a stream item for each sector that begins and for each resync
command that is taken, in the order in which these events happen. The stream
sends the items in that order and each item appears as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Beats
   * - Sector detected
     - 4,608 data beats
   * - Sector dropped because no group was free at its first word
     - one drop beat
   * - Sector cut while filling by a resync or by adc reset
     - one drop beat
   * - Sector cut while being sent by det reset or fab reset
     - the data beats taken before, then one drop beat
   * - Sector cut while being sent by det reset and fab reset together
     - the data beats taken before, then one drop beat or none, as in Resets,
       section Both resets
   * - Sector filling, full, being detected or waiting in the store at det
       reset, and a drop beat not yet begun at det reset
     - nothing
   * - Resync
     - one marker beat
   * - Marker not yet begun at det reset
     - nothing

A sector therefore always ends with a beat that has llr_last set, and it is lost
when that beat has llr_drop set, whatever data beats came before it. The decoder
can number sectors by counting beats with llr_last that are not markers, and it
restarts its numbering at each marker. After det reset the block sends nothing
but the closing drop beat, if one is due, until the marker of the next resync.
Each gap that det reset leaves is thus followed by a marker. After power-on the
first beat is the marker of the first resync.

The output stage keeps the items that its reader has not yet taken in a queue.
The reader takes a detected sector as soon as it reaches it and then waits for
the sector's windows, so the items behind a sector wait for its detection as
they would for a decoder that holds llr_ready low. A drop beat or a marker
leaves the queue when the reader takes it, at most eight beats before it is
offered at the port (the beat FIFO, the handover slot and the port register).

The queue keeps the items in runs of one form. The forms are a detected sector,
a dropped sector (its drop beat, also for a sector cut by adc reset), a marker,
and a cut, which is a sector cut by a resync. A cut stands for two items, the
sector's drop beat and the resync's marker, and resets treat them as two. An
item joins the newest run if it has the same form and the run is not full, and
otherwise starts a run. The 16 oldest runs hold up to 4,095 items each, and the
runs behind them, which wait in the token memory (see the Tautog-ITD detector
specification, section Output stage), up to 16. A detected sector is never
lost, whatever the decoder does. A drop beat, a marker or a cut is lost only
when it would start a run while at least 2,326 runs wait, since the queue keeps
its last place for a sector. Its beats are then missing from the stream, with
no sign at the ports, and every other item is sent as it would have been:
every later sector with its own LLRs.

Runs start at most once per 15 ns on average. A cut or a drop needs a valid
word between two resyncs, which the quiet window keeps more than 30 ns apart,
and each run of markers between two such runs adds one run. A run of 16
markers of resyncs that find no sector takes at least 32 ns. With llr_ready held
high, an item waits at most until the sectors ahead of it have been sent. That
is one detection after the last of them is whole at four engines (18.8 us), and
two detections less the fill of a sector at three engines (28.8 us), so at most
1,922 runs wait and no item is lost, whatever the resyncs and resets.

When the decoder holds llr_ready low, it delays every item that waits, and a
delay is made up only once no item waits, because items can arrive as fast as
the port sends them. A lost drop beat or marker needs 2,326 waiting runs
(above), and at the pace of runs the oldest waiting item has then waited for
more than 34.8 us. No item is therefore lost as long as the time for which llr_ready is
low while llr_valid is high, summed since the last moment at which every
sector begun and every resync taken had been sent at the port, stays below
6 us at three engines, or 16 us at four. Beyond that rule a drop beat or
marker can be lost, and verification then accepts a missing drop or marker
beat; a detected sector is still never lost. During fab reset no
resync is taken, because cmd_ready is 0, so the items that wait then are
sectors and their drops, at most one run per 21 us.

Resynchronisation
=================

A resync acts at once. A sector that is filling is cut and gets its drop beat,
the marker follows it in the stream, and the next valid word that reaches
det_clk begins a sector. Sectors that are full, being detected or in the store
are not affected and are sent before the marker. A sector that is being dropped
keeps its one drop beat, and the discarding of its remaining words ends. A
resync while the ingest discards after a reset gives only the marker. Two
resyncs with no valid word between them give two markers.

The command and the ADC words reach the ingest through paths of different
latency. The sequencer must therefore hold adc_valid low from at least 20 ns
before the fab_clk edge that takes the resync until at least 10 ns after it.
The last valid word before the window then belongs to the old state, either the
cut sector or the discarded words, and the first valid word after the window
begins the new sector. A valid word inside the window can land on either side,
which shifts the framing by one word. The design needs only about 5 ns before
the edge and 0 ns after it, and release 2.0 about 7 ns before it (derived in the Tautog-ITD detector specification, section
Ingest), so these limits hold with margin.

Write-back pass-through
=======================

wb_out after fab_clk edge k equals wb_in sampled at edge k-1. A value that the
north neighbour launches at edge j is therefore sampled by the block at edge
j+1 and driven on wb_out from edge j+2, and the south neighbour captures it at
edge j+3. wb_out is 0 after each edge k at which
fab reset is in effect at k or at k-1. The block never reads the bus.

Resets
======

Each reset input is asynchronous and active low, and must stay low for at least
four cycles of its clock while that clock runs. The adc and fab logic is held in
reset from the third rising edge of its clock after the input falls up to the
second rising edge after it rises, each one edge later if the synchronizer
resolves late. det reset takes effect a little later, as given below. A reset of
one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 26 18

   * - Reset
     - Clears
     - Ports while in reset
     - Sectors in flight
     - Afterwards
   * - adc
     - ADC input registers, the FIFO on both sides
     - ADC words discarded, other ports unaffected
     - The filling sector is cut with a drop beat. Full, detecting and
       stored sectors are sent normally.
     - ADC words are discarded until a resync
   * - det
     - all det_clk logic, the FIFO on both sides, the carried offset (to 0)
     - ADC words discarded, cmd_ready 0, a beat on offer stays
     - The port takes no more beats from inside the block. If the last beat
       that reached the beat register, on offer or taken, is not the last
       beat of its item, the item is closed with one drop beat after the beat
       on offer is taken. If that beat has llr_last, no close beat follows.
       All other items give nothing.
     - ADC words are discarded until a resync, whose marker is the next item.
       Configuration is kept
   * - fab
     - configuration registers (to reset values), the beat register, the
       command parser, ``wb_pipe``
     - cmd_ready 0, llr_valid 0, wb_out 0, framing and detection go on
     - An item is open when one of its beats is on offer, or when the last
       beat taken is not its last beat. The open item is replaced by one beat,
       sent first after the reset. A sector or a drop beat is replaced by a
       drop beat and a marker by a marker beat. The rest of a cut sector is
       discarded, and a sector whose first beat was on offer gives only the
       drop beat. Later items are sent normally.
     - no resync is needed and no marker is sent

When adc_rst_n falls, words sampled at adc_clk edges before the fall are
handled as usual. A word sampled at the first adc_clk edge after the fall (the
second if the synchronizer resolves late) can be framed or discarded, and later
words are discarded. A sector that such a word would complete is either sent
whole or cut with its drop beat.

When fab_rst_n falls, llr_valid is 0 from the third rising fab_clk edge after
the fall (the fourth if the synchronizer resolves late), so a beat is taken at
the second edge at the latest.

For det reset the synchronized reset is applied through a fab_clk register. The
det_clk logic is therefore held in reset from the det_clk edge after the second
fab_clk edge after det_rst_n falls, up to the det_clk edge on the second fab_clk
edge after it rises, each at most one fab_clk edge later if the synchronizer
resolves late. cmd_ready comes from a copy of that register, so the block never
takes a command at an edge at which the det_clk logic is in reset. The port
loads beats from inside the block at the first two fab_clk edges after
det_rst_n falls (three if the synchronizer resolves late), and from the third
only the closing drop beat.

After adc or det reset the FIFO is flushed, and ADC words are dropped at its
write side until the flush has ended. The sequencer must keep the following
times, on top of the resync quiet window.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Resync
     - First valid word of the new sector
   * - adc
     - taken at least 15 ns after adc_rst_n falls, while adc_rst_n is low or
       after it rises
     - sampled at least 15 ns after adc_rst_n rises
   * - det
     - taken at any edge with cmd_ready high after det_rst_n falls, as in
       Commands at det reset
     - sampled at least 35 ns after the later of det_rst_n rising and adc_clk
       resuming (the design needs
       30.5 ns at worst, and the testbench saw every word from 16.9 ns on
       taken, in release 2.0 and in release 2.1)

A resync taken while adc_rst_n is low is kept through the flush, and the first
valid word after the flush begins the sector. A resync taken less than 15 ns
after adc_rst_n falls can come before the flush starts. Its marker is sent,
but the flush sets the ingest discarding again, and another resync is needed.

An access in the first cycle after a reset ends has the following outcome.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - First access after it
   * - adc
     - A valid ADC word in the first adc_clk cycle is discarded, because no
       resync has come yet.
   * - det
     - A valid ADC word is discarded. A command offered from the first cycle is
       taken at the first edge with cmd_ready high and acts normally.
   * - fab
     - A command offered from the first cycle is taken at the first edge with
       cmd_ready high. With llr_ready high from the first cycle, the first
       beat offered is taken at once, and it is the closing drop beat if one is
       due. A wb_in value in the first cycle is on wb_out two cycles later.
   * - det and fab
     - After the later release, a valid ADC word is discarded, and a command
       offered from the first cycle is taken at the first edge with cmd_ready
       high and acts on the reset values of the configuration. The next beat
       is the marker of the next resync.

Commands at det reset
---------------------

det_rst_n is asynchronous, so commands can still be taken at the first two
fab_clk edges after it falls, and at the third if the synchronizer resolves the
fall late. Such a command acts as follows.

* A configuration command is applied, because det reset keeps the
  configuration.
* A resync acts when det reset ends. Its marker is the next item after the
  reset, and the first valid word after the FIFO flush begins the sector, as
  for a resync taken after the reset. Two resyncs taken at these edges give one
  marker.

These are the edges of release 2.0. The port register holds such a command one
edge later, and the command parser keeps it as the Tautog-ITD detector
specification, section Command port, describes.

If det_rst_n falls less than 1 ns before a fab_clk edge and the synchronizer
resolves the fall one det_clk edge late, a resync taken at that edge acts before
the reset and is undone by it, like a resync taken before det_rst_n falls. Its
framing ends at the reset and its marker is sent only if it has begun, as in
Stream order. To be sure of the outcome, send the resync after det reset, at an
edge with cmd_ready high.

Both resets
-----------

The two resets can overlap in any order, as a soft reset of the whole block
does. While either is in effect, cmd_ready is 0, and while fab reset is in
effect llr_valid is 0 as for fab reset alone. The following holds whichever
reset is asserted first and whichever is released first. It also holds when
the second reset comes after the first has ended, but before the closing or
replacement beat of the first has reached the port. A fab reset after det reset
has ended, before the marker of the next resync reaches the port, withdraws a
beat on offer, the closing drop beat included, and sends no replacement. The
open sector ends with that marker.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome at the ports
   * - det first
     - The sector open at the port gets its closing drop beat, as for det reset
       alone, if that beat is taken before fab reset takes effect. Otherwise fab
       reset clears it, together with a beat on offer, and the sector stays
       open until the marker of the next resync.
   * - fab first
     - fab reset withdraws a beat on offer, and det reset clears the
       replacement beat that fab reset alone would send. A sector open at the
       port stays open until the marker of the next resync.
   * - together
     - As fab first.

A drop or marker beat that fab reset withdraws is not sent again in any of the
three cases.

In every case the items inside the block at det reset give no beats, the
configuration returns to its reset values, the carried offset is 0, and a resync
taken at the start of det reset is undone if fab reset takes effect before det
reset ends (a fab reset that takes effect at the edge at which det reset ends
leaves it kept). After the later release the block sends nothing until the marker of
the next resync, and the first command can be taken at the third fab_clk edge
after the later release. With both resets in effect from power-on the block
starts empty in the same way, and the first beat is the marker of the first
resync.

An open sector therefore ends with a beat that has llr_last and llr_drop set,
either its drop beat or the marker, and the decoder treats it as lost. None of
its data beats follows the resets, and the decoder restarts its numbering at the
marker.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome at the ports
   * - Two engines write one LLR store bank in one cycle
     - The lower engine number goes first and the other waits in its queue.
       This changes timing only, not the LLRs or their order.
   * - The output stage reads and an engine writes one bank in one cycle
     - The read goes first. Timing only.
   * - The token queue's memory and an engine write one bank in one cycle
     - The token queue goes first, after any read of the output stage. Timing
       only.
   * - The output stage reaches a window that its writer has not finished
     - The output stage waits. A beat carries only LLRs of its sector.
   * - An engine reaches window k of a sector before window k of the sector
       before has been read
     - The engine waits and no unread LLR is overwritten. Long back-pressure on
       llr_ready thus stops detection, both groups stay busy and later sectors
       are dropped.
   * - Engines finish windows out of order
     - Beats stay in sample order.
   * - Several engines read one sample macro in one cycle
     - Round-robin grant. Timing only.
   * - Ingest writes and engine reads of the sample memory
     - Never on one group, because a group is either filling or detecting.
   * - A sector begins while no group is free
     - The sector is dropped whole and sent as one drop beat in its place.
       Which sectors this hits depends on timing inside the block.
   * - A configuration command while a sector fills or is detected
     - That sector keeps the configuration captured at its first word. The
       command applies to sectors that begin later, as in Configuration
       capture.
   * - Two commands on one register
     - The later one wins for sectors that begin after it.
   * - A resync and a filling, dropped, full or stored sector
     - As in Resynchronisation.
   * - A valid ADC word inside the resync quiet window
     - Free. The word can fall on either side of the resync, and the
       sequencer must avoid it.
   * - A resync and the FIFO flush of adc reset
     - The resync is kept if taken at least 15 ns after adc_rst_n falls, as
       in Resets.
   * - A resync at the first or second fab_clk edge after det_rst_n falls
     - The resync acts when det reset ends and gives the next marker, as in
       Resets, section Commands at det reset.
   * - A command at the last fab_clk edge before fab reset takes effect
     - The configuration takes the reset values, and a resync acts, as in
       Commands and configuration, section Port register.
   * - A drop beat, marker or cut that finds at least 2,326 runs waiting and
       cannot join the newest
     - The item is lost and later items are sent as they would have been,
       every sector with its own LLRs, as in Stream order. With llr_ready held
       high this cannot happen.
   * - A detected sector and a full queue
     - The sector is kept: the queue's last place is kept for it, as in Stream
       order.
   * - fab reset and a beat on offer
     - The beat is withdrawn and its item is replaced after the reset, as in
       Resets.
   * - det reset and a beat on offer
     - The beat stays until taken.
   * - fab reset and det reset overlapping in traffic
     - The open sector ends with its drop beat or with the next marker, and the
       items inside the block give nothing, as in Resets, section Both resets.
   * - Items waiting for the LLR port at det reset
     - Lost without beats, and the next resync's marker follows.

When verification cannot know which sectors are dropped, it accepts for each
sector either its 4,608 data beats or one drop beat, in stream order.

Scan ports
==========

In func, scan_mode and scan_en are held at 0, scan_in is ignored and scan_out
has no meaning. A functional check must not look at it. In shift, both are held
at 1 and scan_clk clocks all three domains. Chain c shifts scan_in[c] in at each
rising scan_clk edge and shows its last flop on scan_out[c]. Chains 0 to 5 hold
det_clk flops, chain 6 fab_clk flops and chain 7 adc_clk flops. The macros'
contents are not kept across shift.
