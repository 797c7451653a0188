============================
Tautog-ITD integration notes
============================

The detector ``itd`` is a flat hard block in the read channel of the drive
controller, one per actuator and two per chip. It has no channel around it. The
ADC side abuts the AFE on the west, the decoder and the sequencer sit on the
east, and the write-back bus runs through the block from its northern neighbour
to its southern one. The behaviour at the ports is given in the Tautog-ITD
interface specification.

Release 2.1 is release 2.0, with four trellis engines by default, and a
register at the command port, built as a functional ECO on the routed database
of release 2.0. The ECO keeps the outline and the pins of release 2.0, and the
Tautog-ITD release notes, section Release 2.1, give the cells it added and
removed. The clock figures of release 2.1 come from run R13, its first run, and
the other figures of the layout from run R11, the release build of 2.0 from a
clean clone, whose final layout is that of run R10 byte for byte. The
three-engine grade keeps the RTL of release 2.0, without the port register, and
is built on its own outline and signed off on its own (run R12).

Release 3.0 keeps the function, the outline, the pins and the abstract of
release 2.1, and adds clock gates for power. Its clock means, power and views
are given in section Release 3.0. The command port register is part of the RTL
from release 3.0 on, in both grades. Release 3.1 adds spare cells to the base
layout for later metal-only fixes (section Release 3.1), and release 3.2
places them by a changed rule (section Release 3.2). Release 3.3 holds the
port's LLRs to -15 to 15 by a metal-only fix (section Release 3.3). Release 3.4
mends the output stage's token queue, is laid out again in the same outline,
and carries the same fix on its new base (section Release 3.4).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Clock
     - Frequency
     - Pin
     - What the chip provides
   * - det_clk
     - 1.0 GHz
     - south edge, middle
     - the main clock from the SoC clock unit
   * - fab_clk
     - 500 MHz
     - south edge, beside det_clk
     - det_clk divided by two outside the block, with its rising edges on
       det_clk's even rising edges at the pins
   * - adc_clk
     - 437.5 MHz
     - west edge
     - the AFE word clock, asynchronous to the other two
   * - scan_clk
     - 100 MHz
     - south edge, beside det_clk
     - the tester's shift clock, used only in shift

Paths between det_clk and fab_clk are timed inside the block as single-cycle
paths of det_clk, with no synchronizer. The timing models have no arc between
the two clock pins, and the hand-off constraints no uncertainty between the two
clocks, so your timer cannot see these paths. The block's sign-off assumes the
two clocks in phase at the pins, and a phase difference that the chip brings
moves the slack of every crossing path by the same amount. It must stay within
the worst slack of those paths in the direction that it erodes, which the table
gives for the released layout of release 3.6 (run R41's sign-off of the fix,
read by scripts/crossing_slack.tcl from that sign-off's database, parasitics
and constraints, with its hold uncertainty of 8 ps and its derates included).

.. list-table:: Phase allowed between fab_clk and det_clk at the pins (ps)
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - fab_clk later (det to fab hold, fab to det setup)
     - fab_clk earlier (fab to det hold, det to fab setup)
   * - SS
     - 86.9 (86.9, 215.7)
     - 51.5 (51.5, 226.8)
   * - TT
     - 48.6 (48.6, 452.3)
     - 31.0 (31.0, 479.9)
   * - FF
     - 27.8 (27.8, 583.6)
     - 15.3 (15.3, 619.8)

At every corner the handover's slot register into the port's drop flag binds
when fab_clk is later, and a configuration register of the command parser
into the framer's sample register (the taps at SS and TT, the iteration count
at FF) when fab_clk is earlier. Between adc_clk and det_clk only the FIFO and
the reset indications cross, through synchronizers.

Insertion delay
---------------

The block's trees start at buffers right behind the clock pins. The chip's tree
balances against the mean arrival of each clock at the block's registers, which
the hand-off constraints give in their comments, early (0.95 derate) and late
(1.05 derate), and which the timing models contain in their arcs. The table
below gives these means for the layout of release 3.6, from the hand-off
constraints that its release build, run R41, wrote from the fix's final
database. For an earlier release, take them from the hand-off constraints of
that release.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run R41, clock
     - SS, early / late (ps)
     - TT (ps)
     - FF (ps)
   * - det_clk
     - 264.9 / 317.2
     - 199.2 / 239.0
     - 162.9 / 194.4
   * - fab_clk
     - 268.0 / 315.4
     - 205.9 / 241.5
     - 169.9 / 199.8
   * - adc_clk
     - 249.0 / 303.0
     - 189.4 / 230.0
     - 155.8 / 189.5
   * - scan_clk (shift)
     - 267.3 / 327.1
     - 202.4 / 244.1
     - 165.1 / 198.6

The own clock check of run R41 measured the trees of the fix's layout against
the specification's limits (insertion at most 350 ps, skew under 80 ps, det_clk
and fab_clk means within 40 ps), with extracted wires. Its insertion and skew
per domain are given in the README, section Targets and results. det_clk
reaches its registers 0.6 ps before fab_clk at SS (means over every sink of
291.1 and 291.7 ps) and 6.2 ps at FF. det_clk's insertion is set by the latest
memory clock pin (305.8 ps at SS), and its registers, gated ones among them,
see the clock at 276.1 to 303.1 ps at SS.

The root clock muxes of all three domains stand at the middle of the south
edge, beside the det_clk, fab_clk and scan_clk pins. adc_clk therefore runs
about 140 µm inside the block from its port buffer at the west pin to its mux,
and the block balances its tree in func with that wire included. In shift,
scan_clk reaches all three muxes over a few microns.

Resets
======

The three reset inputs (``adc_rst_n``, ``det_rst_n``, ``fab_rst_n``) are
asynchronous and active low, and may be asserted and released in any order. Each
is synchronized in its domain for both assertion and release, and all logic
behind it uses a synchronous reset. A reset must stay low for at least four
cycles of its clock, and the clock must run during reset. fab_clk must also run
during det reset, because det reset is applied through a fab_clk register. The
input is not timed as data, because only the synchronizer's first flop sees it.

What each reset does at the ports, and to the sectors in flight, is given in the
interface specification, section Resets: adc reset discards ADC words and cuts
the filling sector with a drop beat; det reset holds cmd_ready at 0, keeps a
beat on offer and closes the sector at the port with a drop beat; fab reset
holds cmd_ready, llr_valid and wb_out at 0, returns the configuration to its
reset values and replaces the open item by one beat after the reset. With det
and fab reset overlapping, in either order or together, an open sector ends
with its drop beat or with the marker of the next resync, and none of its data
beats follows the resets (section Both resets).

After power-on you bring the block up as follows:

1. Hold all three resets low for at least four cycles of the slowest clock,
   then release them.
2. Send the configuration commands, if the reset values do not suit the zone.
3. Send a resync command while adc_valid is held low for the quiet window of the
   interface specification, section Resynchronisation.
4. Start the ADC stream at the first sector, keeping the recovery times after
   reset of the interface specification, section Resets. The first LLR beat is
   the marker of that resync.

After det reset alone the block takes a command again at the third fab_clk edge
after det_rst_n rises, and ADC words from 35 ns after it, as the interface
specification gives. The design needs 30.5 ns in the worst case, with every
synchronizer of the flush handshake resolving late at its worst phase. The
testbench's reset_det run measured the recovery with det reset pulses of the
shortest length allowed, each probe at another phase of adc_clk, at four
engines in run R10 and with 39 probes at three engines in run R09. The table
gives what it saw. On the patched RTL of release 2.1, run by
eco/run_port_cases.sh, reset_det gave the same two figures as in run R10
(16,932 and 5,700 ps), because the port register leaves cmd_ready and the FIFO
flush as they were.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - After det_rst_n rises
     - Measured
     - To keep
   * - Command on offer from the first fab_clk cycle taken
     - 5.7 ns, third edge (run R10)
     - any edge with cmd_ready high
   * - Latest ADC word discarded
     - 16.65 ns (run R09)
     -
   * - ADC words taken from
     - 16.9 ns (run R10)
     - 35 ns

After an adc or det reset alone, steps 3 and 4 are needed again. A fab reset
alone needs no resync, but the configuration returns to its reset values. After
a soft reset of the whole block, with det and fab reset overlapping in either
order, steps 2 to 4 are needed again, as after power-on.

Port timing
===========

The budgets count from the mean arrival of the clock at the block's registers,
so that a neighbour balanced to that arrival sees them as written. The
project's constraints compute that arrival when they are read; the hand-off
constraints state the same budgets with the arrival resolved for each corner.
In mode func:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 17 17 16

   * - Ports
     - Clock
     - Edge
     - Max delay
     - Min delay
     - Mode
   * - adc_data, adc_valid
     - adc_clk
     - west
     - input 1,030 ps
     - input 60 ps
     - func
   * - cmd_data, cmd_valid, llr_ready
     - fab_clk
     - east
     - input 800 ps
     - input 40 ps
     - func
   * - cmd_ready, llr_data, llr_last, llr_drop, llr_valid
     - fab_clk
     - east
     - output 1,000 ps
     - 30 ps hold at the receiver
     - func
   * - wb_in
     - fab_clk
     - north
     - input 700 ps
     - input 20 ps
     - func
   * - wb_out
     - fab_clk
     - south
     - output 700 ps
     - output 20 ps
     - func
   * - scan_in
     - scan_clk
     - south
     - input 3,000 ps
     - input 500 ps
     - shift
   * - scan_out
     - scan_clk
     - south
     - output 3,000 ps
     - output 0 ps
     - shift
   * - scan_in
     - clock of its chain
     - south
     - input 300 ps
     - input 50 ps
     - func
   * - scan_out
     - clock of its chain
     - south
     - output 300 ps
     - output 0 ps
     - func

In mode shift the tester drives every input but the clocks, scan_mode and
scan_en, and strobes every output, on scan_clk at 100 MHz: inputs settle within
3,000 ps and hold 500 ps past the edge, and outputs are strobed 3,000 ps before
the next edge, with no minimum.

The east outputs are repaired to hold 20 ps above their 30 ps budget, so that
the hand-off constraints, which cannot credit the clock path that a launching
register shares with the mean, still hold; at FF the output hold slack is
+35.8 ps on llr_data[17] in run R11.

In release 2.1 each used command input (cmd_data[31:28] and cmd_data[19:0])
enters one flop of the port register behind its input buffer, cmd_valid enters
the accepted flag with cmd_ready, and cmd_data[27:20] have no flop. A command
then changes the configuration at the fab_clk edge after the one that takes it,
and the ingest acts on a resync four det_clk edges after the port takes it,
against two in release 2.0. The sequencer's limits do not change. The resync
quiet window and the 100 ns that a configuration command keeps from a sector's
first word, both given in the interface specification, cover the moved figures
with margin.

scan_en and scan_mode are static within each mode and are held by case analysis.
They carry no timed path. The ready signals take the budgets of their
interface's direction, since they face the same fab_clk neighbours. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs drive 4 fF in the constraints and the
timing models. Each output is driven from registers placed near its pin, with no
path from an input.

Pins and layers
===============

The block is 295.92 x 295.92 µm (87,569 µm²), with a core of 293.76 µm square
1.08 µm inside the die edge. The three-engine grade keeps the outline of
release 1.x, 287.28 x 287.28 µm (82,530 µm²).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Pins
   * - West
     - M4, M6
     - adc_data, adc_valid, adc_clk and adc_rst_n, beside the logic band in the
       south part of the edge
   * - East
     - M4, M6
     - ``cmd_*``, ``llr_*`` and fab_rst_n, in the south part of the edge
   * - North
     - M5, M7
     - wb_in, above the pocket over the forward-message macro
   * - South
     - M5, M7
     - wb_out directly below wb_in, scan_clk, det_clk and fab_clk side by side
       at the middle, det_rst_n, scan_en, scan_mode, scan_in and scan_out

The three clock pins are on M7 at 146.45 µm (scan_clk), 147.47 µm (det_clk)
and 148.50 µm (fab_clk) from the die's west edge. wb_out lies over the corridor
from 162.70 to 207.83 µm, and the other south pins lie between 1.08 and
160.70 µm. Before release 2.0 scan_clk lay among the other south pins, at about
135 µm.

The block uses the layers up to M7 for signals and supplies, and the chip may
route over it on M8 and above. The abstract (LEF) gives 656 signal pins as
placed, the supply straps on M7 and obstructions over M1 to M7 and the device
layers across the whole block, so that the chip routes above M7 and nowhere
inside. Every input pin meets a buffer of the block at the pin.

Write-back pass-through
=======================

The 264-bit write-back bus from the decoder to the buffer manager crosses the
block from north to south on fab_clk through two register stages, with a latency
of two fab_clk cycles. The first stage sits right behind the wb_in pins and the
second at the south edge beside the wb_out pins, which lie directly below the
wb_in pins. The middle segment of up to 265 µm has the whole 2 ns period. The
bus is 0 on wb_out while fab reset is in effect and for one cycle after it. The
block never reads the bus, and the chip may use any encoding on it.

Power
=====

The supply pins are 27 straps on M7, 13 for VDD and 14 for VSS, 0.544 µm wide,
running north to south over the whole block at a pitch of 21.6 µm per pair. The
chip connects to them along their length from M8.

The sign-off of run R11 read 107.55 mW at TT on the workload run at four
engines (94.98 mW at three engines in release 1.x, run R07). The memories' share
is their stated power, 3 mW for each fakeram7_2048x39 and 6 mW for the
fakeram7_256x256, as the requirements fix them. With the M7 straps held at the
supply, the static drop inside the block is 1.09% on VDD (7.61 mV) and 0.95% on
VSS (6.63 mV). The block thus uses 1.09% of the 2% on VDD and 0.95% on VSS, and
the chip's grid and bumps must keep their drop to the M7 straps within the
remaining 0.91% on VDD (6.4 mV at 0.7 V) and 1.05% on VSS (7.4 mV). Both
figures are estimates, because the memories' power is their stated figure and
the activity comes from a simulation without cell delays.

Scan
====

The block has eight scan chains, shifted at up to 100 MHz on scan_clk with
scan_mode and scan_en both held at 1. Chain n runs from scan_in[n] to
scan_out[n], all on the south edge. Chains 0 to 5 hold det_clk flops, chain 6
fab_clk flops and chain 7 adc_clk flops; in shift all of them run on scan_clk
through the root clock muxes. No chain crosses between clock trees, so none has
a lockup latch. The chains are stitched after placement. In run R13 chains 0 to
4 hold 3,530 flops each, chain 5 holds 3,527, chain 6 holds 628 and chain 7
holds 422, 22,227 scan flops in all, and the scan shift simulation found none
of the chains broken. The ECO stitched the flops of the command port into
chain 6 beside the parser's flops, with its ends unchanged, so chain 6 grew
from the 603 flops of release 2.0 (run R11).
The longest chain takes about 35 µs to load at 100 MHz. The 20 synchronizer
flops and the macros are not on the chains, and the macros' contents are lost
in shift. Capture is not a mode of this block.

Hold margin
===========

The block is signed off alone, and the chip times it flat with its own tree
ahead of the clock pins. Flat timing of ASAP7 chips has read hold inside a block
4 to 6 ps worse than the block alone, so the block keeps 6 ps of hold slack at
every register, and 11 ps at every memory input, whose 50 ps hold time comes
from a typical-only view (10% of it on top). Output ports keep the decoder's
30 ps in their budgets. The margins that each release kept, and its share of
hold buffers and delay cells, are given in the Tautog-ITD release notes.

Memories
========

The ten memories (nine fakeram7_2048x39 and one fakeram7_256x256) have a
typical-only timing view. The constraints derate their delays by 10% either way
on top of the 5% OCV, but every figure on a path through them is an estimate:
the setup and hold slack at their pins, the clock-to-output of the sample and
LLR reads, the timing models' arcs that reach them, and their share of power
and IR drop, which is the figure that the requirements state. The memories'
contents are not kept across shift, and the test program does not test them.

Release 3.0
===========

Release 3.0 has the function of release 2.1 and the same outline, pins, macro
places and supply straps, so the abstract that you place is release 2.1's. It
saves power with integrated clock gates that synthesis infers on the enabled
register banks that load in few cycles, 608 gates over 11,541 flops of the
trellis engines, all in det_clk. The block is laid out again from synthesis in
run R18, and every figure of this section comes from that run.

Clock means
-----------

Each gate drives its flops directly as their leaf driver, and it stands in the
tree where a leaf buffer would. The tree balances the gated flops with the rest
of their domain, and the memories hang on ungated leaves. What the chip sees at
the clock pins is therefore the same kind of tree as before, with new means.
Balance your tree against the means below, which the hand-off constraints give
in their comments and the timing models contain in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release 3.0, clock
     - SS, early / late (ps)
     - TT (ps)
     - FF (ps)
   * - det_clk
     - 260.1 / 312.5
     - 195.0 / 234.6
     - 159.2 / 190.0
   * - fab_clk
     - 253.5 / 298.7
     - 195.4 / 228.9
     - 161.9 / 189.4
   * - adc_clk
     - 243.5 / 297.1
     - 184.3 / 224.6
     - 151.3 / 184.5
   * - scan_clk (shift)
     - 263.6 / 321.0
     - 197.4 / 240.4
     - 161.9 / 194.0

The own clock check measured the trees of the final layout with extracted
wires within the specification's limits (insertion at most 350 ps, skew under
80 ps, det_clk and fab_clk means within 40 ps). Its insertion and skew per
domain are given in the Tautog-ITD release notes, section Release 3.0.

The det_clk and fab_clk means at the registers lie 8.2 ps
apart at SS and 1.6 ps at FF, against 0.5 and 6.6 ps in
release 2.1 (run R14). The gates' clock-to-output at SS is within about 12 ps of the leaf
buffer they replace, and that difference was budgeted in the insertion of
every domain. scan_clk had the least headroom, 25.6 ps at 324.4 ps in release
2.1.

Power
-----

The sign-off's power check ran the workload run on the final netlist at TT,
with the clock pins and the gates included, against the goal of at most
97.0 mW that was set before the first gated layout. Its figures against
release 2.1, group by group, are given in the Tautog-ITD release notes, section
Release 3.0. The memories' share is their stated power, so the totals are
estimates. With the M7 straps held at the supply, the static drop inside the
block is 0.64% on VDD and 0.65% on VSS, against 1.09% and 0.95% in release 2.1.
The chip's grid and bumps must keep their drop to the M7 straps within the rest
of the 2%.

Views
-----

The hand-off views are built by ``make views`` from the flow's own final
database, as in release 2.0, and the targets that built release 2.1's views
from the ECO's database are gone. The text views under views/ are those of
release 3.0, and the sign-off's rebuilt check holds them equal to the views
built from the layout. The abstract has the outline, the pin shapes and the pin
order of release 2.1's (make views writes a LEF byte for byte equal to release
2.1's committed one).

Release 3.1
===========

Release 3.1 has the function and the netlist of release 3.0, and the same
outline, pins, macro places and supply straps. The abstract that you place is
therefore the same as before, and the spares do not show in it, because its
obstructions cover M1 to M7 and the device layers across the whole block.

The base layout holds groups of spare cells, with a group within about 20 µm
of each logic cell. Their figures are given in the Tautog-ITD release notes,
section Release 3.1. A group holds four scan flops, one leaf buffer of the clock
trees, a buffer, two inverters and seven logic gates, and all their inputs are
tied low. Their outputs drive nothing, so they add only their leakage to the
block's power.

A later fix of the function can be made on this base by changing signal wires
and vias from M1 to M7 alone. It keeps all cells and their places, the pins
and the outline, so the chip keeps the abstract. Its timing models and hand-off
constraints are built again from its final layout and come with its own
sign-off. The Tautog-ITD detector specification, section Metal-only ECO, gives
the procedure. No fix is made in release 3.1.

The hand-off views of release 3.1, and the clock means in the comments of its
hand-off constraints, come from its release build, run R23. The clock means in
section Release 3.0 are those of run R18.

Release 3.2
===========

Release 3.2 has the function and the netlist of release 3.1 (byte for byte, the
same 81,608 cells from synthesis) and the same outline, pins, macro places and
supply straps, so the abstract that you place does not change. Its base layout
holds 85 spare groups, placed by a changed rule: the lattice leaves out points
in empty rows, and the rows of each placement region are held within 20 µm of
a group, because the repair steps add buffers anywhere in them. A group holds
the same cells as in release 3.1, and the procedure for a metal-only fix is
unchanged. The Tautog-ITD detector specification, section Count and placement,
gives the rule, and the release notes, section Release 3.2, its figures.

The three-engine grade's groups hold 13 usable cells, three scan flops and no
AOI22, because that grade needs nearly as many groups for the same reach over
fewer cells.

The hand-off views of release 3.2, and the clock means in the comments of its
hand-off constraints, come from its release build, run R27.

Release 3.3
===========

In release 3.3 every LLR that the block sends lies within -15 to 15. An LLR of
-16 is sent as -15 and every other value is sent as it is, so a decoder that
works in sign and magnitude (a min-sum LDPC decoder) can take each LLR's 4-bit
magnitude directly and never sees the field 10000. Drop beats, close beats and
markers are unchanged. Inside the block nothing changes: the LLR store, the
offset smoother's statistic and the second iteration keep -16 to 15, so the
detected bits and the smoother's estimates are those of release 3.2, and the
sector's beats, their order and the handshake are the same. The three-engine
grade keeps release 3.2's function and still sends -16.

The change is a metal-only fix on release 3.2's layout. Every cell, fill
included, keeps its master and its place, and the outline, pins, grid and LEF
are those of release 3.2, so the abstract that you place is unchanged (it is
byte for byte release 3.1's). The fix takes 33 spare gates beside the port
register on the east edge and adds no cell, so the clock trees, the scan
chains stay as they were. Its timing models and hand-off
constraints are built again from the fix's final layout, and the clock means
in their comments change by up to 1.9 ps, because the reference register that
lies nearest the mean arrival is chosen again.

The hand-off views of release 3.3, and the clock means in the comments of its
hand-off constraints, are those that its release build, run R30, wrote from the
fix's layout. The Tautog-ITD detector specification, sections LLRs and
Metal-only ECO, gives the rule and the fix, and the release notes, section
Release 3.3, its figures.

Release 3.4
===========

Release 3.4 changes the output stage's token queue, which keeps the stream
items that wait for the LLR port. A resync that cuts a filling sector now takes
one entry, and cuts back to back share it, so the resyncs that a sequencer
takes while a sector is detected no longer fill the queue. Detected sectors no
longer take entries at all and are never lost for want of one, so every sector
is sent with its own LLRs. The queue holds 16 entries. The rule at the ports,
no item lost while at most six resyncs wait and fewer than 4,095 sectors in a
row are dropped, is given in the Tautog-ITD interface specification, section
Stream order. Beyond it a drop beat or marker can still be lost, with no sign
at the ports. Nothing else changes at the ports: the handshake, the beats, the
LLRs and their order are those of release 3.3.

The block is laid out again from synthesis in release 2.1's outline, with the
same pins, macro places and supply straps, and the LEF is byte for byte the
committed one, so the abstract that you place does not change. The base holds
84 spare groups, placed by the rule of release 3.2, and the metal-only fix of
release 3.3 is made again on it with 33 of their gates, so the port's LLRs lie
within -15 to 15 as in release 3.3. The three-engine grade has the same token
queue and no fix.

The hand-off views of release 3.4, and the clock means in the comments of its
hand-off constraints, are those that its release build, run R33, wrote from the
fix's layout on the new base. The trees are new: det_clk reaches its registers
17.1 ps before fab_clk at SS and 17.3 ps at FF (release 3.3: 12.4 and 1.9 ps),
within the specification's 40 ps, and the phase allowed at the pins is given in
section Clocks. The release notes, section Release 3.4, give its figures.

Release 3.5
===========

Release 3.5 changes the output stage's token queue again, so that no drop beat,
marker or sector is lost while llr_ready is high, for any sequence of resyncs
that keeps the quiet window. The queue's newest runs spill into 128 rows of the
LLR memories (rows 1,920 to 2,047 of each bank, which a sector's LLRs never
use), and the queue holds 2,327 runs. An item can be lost only while the
decoder holds llr_ready low, by the rule that the Tautog-ITD interface
specification, section Stream order, gives at the ports. Nothing else changes
at the ports: the handshake, the beats, the LLRs and their order are those of
release 3.4, and cmd_ready stays 1 outside the resets.

The block is laid out again from synthesis in release 2.1's outline, with the
same pins, macro places and supply straps, and the LEF is byte for byte the
committed one, so the abstract that you place does not change. The base holds
85 spare groups, now on the whole lattice, and the metal-only fix of
release 3.3 is made again on it with 33 of their gates, so the port's LLRs lie
within -15 to 15 as before. The three-engine grade has the same token memory
and no fix.

The hand-off views of release 3.5, and the clock means in the comments of its
hand-off constraints, are those that trial run R36 wrote from the fix's layout
on the new base, and that its release build, run R37, wrote again byte for byte.
The trees are new: det_clk reaches its registers
1.6 ps before fab_clk at SS and 4.4 ps at FF (release 3.4: 17.1 and 17.3 ps),
within the specification's 40 ps. The phase allowed at the pins is given in
section Clocks. The release notes, section Release 3.5, give its figures.

Release 3.6
===========

Release 3.6 mends the output stage's token queue for a decoder that holds
llr_ready low for long. In release 3.5 a detected sector whose token found the
token memory full was lost, and every later sector was then sent with the LLRs
of the sector before it. The queue now keeps the last place of its token
memory for a sector while the memory is full, so a detected sector is never
lost, whatever the decoder does, and every sector is sent with its own LLRs.
A drop beat or marker is still lost, with no sign at the ports, when it would
start a run while at least 2,326 runs wait, which with llr_ready high cannot
happen. The Tautog-ITD interface specification, section Stream order, gives
the rule at the ports: no item is lost as long as the time for which
llr_ready is low while llr_valid is high, summed since the last moment at
which nothing waited, stays below 6 us at three engines or 16 us at four.
Nothing else changes at the ports, and cmd_ready stays 1 outside the resets.

The block is laid out again from synthesis in release 2.1's outline, with the
same pins, macro places and supply straps, and the LEF is byte for byte the
committed one, so the abstract that you place does not change. The base holds
85 spare groups, and the metal-only fix of release 3.3 is made again on it
with 33 of their gates, so the port's LLRs lie within -15 to 15 as in release
3.3. The three-engine grade has the same token queue and no fix.

The hand-off views of release 3.6, and the clock means in the comments of its
hand-off constraints, are those that trial run R40 wrote from the fix's layout
on the new base, and that its release build, run R41, wrote again byte for
byte. The trees are new: det_clk reaches its registers 0.6 ps before fab_clk at
SS and 6.2 ps at FF (release 3.5: 1.6 and 4.4 ps), within the specification's
40 ps. The phase allowed at the pins, from 15.3 ps (fab_clk earlier, FF) to
86.9 ps (fab_clk later, SS), is given in section Clocks. The release notes, section Release 3.6, give its
figures.

Hand-off views
==============

Each view is built from the final routed database by ``make views``, and
``make signoff`` builds them too. The text views are committed under views/,
each with a first line that names it as generated by ``make views``; the GDS,
netlists and SPEF are built in build/flow/views/ and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - View
     - Contents
     - File
   * - GDS
     - the routed block merged with the kit's cell layouts; the memories stay
       as their abstracts
     - build/flow/views/itd.gds
   * - LEF
     - the abstract: signal pins as placed, VDD and VSS on M7, obstructions
       over M1 to M7
     - views/itd.lef
   * - Liberty
     - timing models of the routed block per mode at SS, TT and FF, with port
       arcs and setup and hold checks; each corner written in a session of
       its own from constraints without a driving cell on the clock ports
     - views/itd_{func,shift}_{ss,tt,ff}.lib
   * - Netlist
     - the routed Verilog netlist with scan, and a version with supply pins
     - build/flow/views/itd.v, itd_supplies.v
   * - SPEF
     - parasitics of the routed block, extracted once; one set of RC rules
       serves all three corners
     - build/flow/views/itd.spef
   * - SDC
     - constraints of the modes func and shift for each corner, with the port
       budgets resolved, readable with only the kit's libraries and the views
     - views/itd_{func,shift}_{ss,tt,ff}.sdc

``make views-check`` compares the abstract with the final layout, and each
hand-off constraint file and each timing model with the routed netlist and its
parasitics at the same corner, port by port, within 5 ps. What it found in each
release is given in the Tautog-ITD release notes. The shift models are written
with scan_en left free,
because the model writer misjudged, while scan_en was held high, the inputs of
one gate that switch together on the path from cmd_data[31] (6.66 ps at SS in
run R07), and holding scan_en high moves no port path of the routed netlist.
They therefore carry arcs on scan_en as well, which the hand-off
constraints switch off by holding it high. ``make views-update`` copies newly
built text views into views/, and the sign-off's rebuilt check holds the
committed views equal to the ones built from the layout.

Release 2.1 builds the same views from the ECO's final database with ``make
eco-views``, into build/eco/views/, and ``make eco-views-update`` copies its
text views into views/. The rebuilt check of release 2.1's sign-off compares
views/ with these views, so the committed views must be those of the ECO when it
runs, and release 2.0's views are then built and not committed.
