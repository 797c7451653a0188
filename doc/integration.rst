============================
Tautog-ITD integration notes
============================

The detector ``itd`` is a flat hard block in the read channel of the drive
controller, one per actuator and two per chip. It has no channel around it. The
ADC side abuts the AFE on the west, the decoder and the sequencer sit on the
east, and the write-back bus runs through the block from its northern neighbour
to its southern one. The behaviour at the ports is given in the Tautog-ITD
interface specification, and this document covers what the chip must provide and
what it receives.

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
     - south edge, centre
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
     - south edge
     - the tester's shift clock, used only in shift

Paths between det_clk and fab_clk are timed inside the block as single-cycle
paths of det_clk, with no synchronizer. The timing models assume that the two
clocks are in phase at the pins. A phase difference that the chip brings adds to
the difference of the block's two tree means (at most 40 ps) and must stay
inside the hold margin of those crossings. Between adc_clk and det_clk only the
FIFO and the reset indications cross, through synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Inside the block, at SS
     - Target
     - Limit
   * - Insertion delay of each tree
     - under 300 ps
     - 350 ps
   * - Skew within each domain
     - under 60 ps
     - 80 ps
   * - Difference of the det_clk and fab_clk means
     - under 25 ps
     - 40 ps

The port budgets below count from the mean arrival of the clock at the block's
port registers. A neighbour that launches into the block or captures from it
must therefore be balanced to that insertion delay, which the timing models
give.

Resets
======

The three reset inputs (``adc_rst_n``, ``det_rst_n``, ``fab_rst_n``) are
asynchronous and active low, and may be asserted and released in any order. Each
is synchronized in its domain for both assertion and release, and all logic
behind it uses a synchronous reset. A reset must stay low for at least four
cycles of its clock, and the clock must run during reset. fab_clk must also run
during det reset, because det reset is applied through a fab_clk register. The
input is not timed as data, because only the synchronizer's first flop sees it.

After power-on you bring the block up as follows:

1. Hold all three resets low for at least four cycles of the slowest clock,
   then release them.
2. Send the configuration commands, if the reset values do not suit the zone.
3. Send a resync command while adc_valid is held low for the quiet window of the
   interface specification, section Resynchronisation.
4. Start the ADC stream at the first sector, keeping the recovery times after
   reset of the interface specification, section Resets. The first LLR beat is
   the marker of that resync.

After an adc or det reset alone, steps 3 and 4 are needed again. A fab reset
alone needs no resync, but the configuration returns to its reset values. After
a soft reset of the whole block, with det and fab reset overlapping in either
order, steps 2 to 4 are needed again, as after power-on.

Port timing
===========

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

scan_en and scan_mode are static within each mode and are held by case analysis.
They carry no timed path. The ready signals take the budgets of their
interface's direction, since they face the same fab_clk neighbours. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs drive 4 fF in the constraints and the
timing models. Each output is driven from registers placed near its pin, with no
path from an input.

Pins and layers
===============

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
     - wb_out directly below wb_in, det_clk and fab_clk side by side at the
       centre, det_rst_n, scan_clk, scan_en, scan_mode, scan_in and scan_out

The block uses the layers up to M7 for signals and supplies, and the chip may
route over it on M8 and above.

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

The supply pins are the VDD and VSS straps on M7 over the whole block, 0.544 µm
wide at a pitch of 21.6 µm per pair. The chip connects to them along their
length from M8. The drop inside the block stays under the specification's 2% per
rail with the M7 straps held at the supply, and the drop in the chip's grid adds
to it as the chip level's share. The flow's estimate for the placed block with
three engines is 65.4 mW at SS, 0.63 V and an activity of 0.2, with a static
drop of 0.92% on VDD and 0.75% on VSS. These are estimates, not sign-off
figures. The grid is sized with the macro figures that the requirements fix,
3 mW for each fakeram7_2048x39 and 6 mW for the fakeram7_256x256, and the
workload run's activity will replace the assumed one.

Scan
====

The block has eight scan chains, shifted at up to 100 MHz on scan_clk with
scan_mode and scan_en both held at 1. Chains 0 to 5 hold det_clk flops, chain 6
fab_clk flops and chain 7 adc_clk flops. No chain crosses between clock trees,
so none has a lockup latch. The chains are stitched after placement. With three
engines chains 0 to 5 hold about 2,754 flops each, chain 6 holds 600 and chain 7
holds 422, 17,546 scan flops in all. The 20 synchronizer flops and the macros
are not on the chains, and the macros' contents are lost in shift. Capture is
not a mode of this block.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block merged with the kit's cell and macro layouts
   * - LEF
     - the abstract with pins on the edges and the M7 supply straps
   * - Liberty
     - timing models at SS and FF
   * - Netlist
     - the routed Verilog netlist with scan
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the modes func and shift

The Makefile is to build all of these from a clean checkout. The clock tree and
routing have not been run yet, so the views and the clock tree figures above are
still targets. The macros have a typical-only timing view, and the figures in
the timing models that rest on them are estimates. The hold-buffer area is
measured on the final routed database.
