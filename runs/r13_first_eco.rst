R13 First ECO run
=================

Run R13 is the first run of release 2.1's functional ECO in the main checkout,
on the final database of release 2.0 that make rebuilt from the frozen scripts
after the Makefile gained the ECO's include (its DEF is byte for byte that of
runs R10 and R11, and so are release 2.0's views). The RTL is release 2.0's
with eco/command_port.patch, at commit 3e101cf and the commits before it on the
same day. ``make eco-gds eco-views`` took 2 min 8 s, the first whole sign-off of
itd_eco 31 min.

Before it, a scratch copy of the same start database in a folder of its own
served three trials of the stages. They set the hold repair and the count of
the goals, as below.

The patch
---------

The patched RTL was synthesized with the frozen script: 91,994 cells (92,072
in release 2.0, which had 22,222 registers against 22,247 now). The cones of
the 52 changed registers in that netlist hold 64 gates, read 25 command inputs
and 56 register outputs, and feed 26 existing registers (cfg_taps, cfg_spacing,
cfg_two_iter, resync_kept, resync_toggle) and 26 new ones (port_opcode,
port_field, port_accept, det_onset_late). Each step saved a database:

.. list-table::
   :header-rows: 1

   * - Step (database)
     - Cells added
     - Removed
     - Resized
     - Moved
     - Time
   * - 7_1_memory: listed memory inputs padded on the sign-off's parasitics
     - 3
     - 0
     - 0
     - 0
     - 3 s
   * - 7_2_netlist: the cones copied in by register name, the old decode swept
     - 93
     - 57
     - 0
     - 0
     - 0 s
   * - 7_3_place: new cells placed beside what they connect to, start cells
       locked
     - 93
     - 57
     - 0
     - 0
     - 0 s
   * - 7_4_clock_scan: one leaf buffer, chain 6, scan enable
     - 94
     - 57
     - 0
     - 0
     - 0 s
   * - 7_5_route: incremental global and detailed routes of changed nets
     - 94
     - 57
     - 0
     - 0
     - 4 s
   * - 7_6_hold: hold at the patch's own endpoints
     - 94
     - 57
     - 0
     - 0
     - 21 s
   * - 6_final: fill and checks
     - 94
     - 57
     - 0
     - 0
     - 0 s

The 94 cells are the 64 gates and 26 flops of the patch, the clock buffer
eco_cmd_clock_buffer (BUFx16f, the cell of clkbuf_leaf_14__0934_, the leaf of
the nearest configuration register, which keeps its 22 sinks) and three hold
buffers at the two listed memory inputs. The 57 removed cells are 54 gates of
the old decode, two of its repair buffers and resync_before. The new flops
follow cfg_taps[3] in chain 6, ahead of cfg_taps[18], and take scan enable
from net286. The router changed the wires of 184 nets, all of them nets whose
pins the ECO changed, with no violation left (16 markers after the first pass, 0 after
the next). The patch's endpoints had 17.7 ps of hold at FF on
extracted wires against the repair's 14 ps, so the hold step added nothing.

Memory inputs under the margin
------------------------------

``make eco-memory-list`` was run before the first ECO run, on release 2.0's
final database with the parasitics of its sign-off (the same DEF as R11's), and
wrote eco/memory_hold_pins.txt::

    u_sample_buffer.u_group_a0/wd_in[33]	10.58	func
    u_sample_buffer.u_group_a0/wd_in[33]	10.58	shift
    u_sample_buffer.u_group_b1/wd_in[32]	10.85	func
    u_sample_buffer.u_group_b1/wd_in[32]	10.85	shift

The repair aimed at 14 ps and padded both pins with three BUFx2 cells. The
rows beside the memories' pins are full, so the legalizer placed them about
42 um from the pins, and these two pins now have 47.2 ps of hold at FF. On the
ECO's layout the sign-off's worst memory input at FF is another pin of
u_group_a0 with 11.4 ps, which had 11.4 ps in R11 as well.

Trials on the scratch copy
--------------------------

The first trial read the sign-off's SPEF into a session with both modes. The
shift scenes had no parasitics and showed hold misses of up to 30.8 ps at the
memory inputs, which sign-off does not see, and the repair added six buffers,
one of them 58.9 um from its pin, for 37.6 ps. The memory step now times the
functional mode alone, where these pins' hold equals that of shift.

The second and third trials showed the hold step adding 427 and then 409
buffers at the patch's 79 endpoints, all of which had at least 17.6 ps. The
first came through nets shared with other registers (resets, the chain link
from cfg_taps[3]), which now stay held. The second came from the repair's
habit of padding ends that already meet the margin, which ``-hold_missed_only``
stops. With both changes the trial added 94 cells, removed 57, moved none and
rerouted 184 nets.

Count behind the goals
----------------------

The goals of signoff/itd_eco.toml were set before any sign-off run of itd_eco.
To learn what the frozen check counts, a scratch configuration with the same
[frozen] table read the trial's layout (``--only frozen``): cells_added 94,
cells_removed 57, cells_resized 0, cells_moved 0, nets_rerouted 242. The 58
nets more than the router's 184 are those of the removed cells.

.. list-table::
   :header-rows: 1

   * - Goal
     - Count
     - Bound
   * - cells_added
     - 64 gates and 26 flops of the patch, 1 clock buffer, 1 hold buffer for
       each of the 25 port flops, 3 buffers for each of the 2 listed memory
       inputs
     - 122
   * - cells_removed
     - 54 gates and 2 repair buffers of the old decode, resync_before
     - 57
   * - cells_moved
     - none
     - 0
   * - nets_rerouted
     - 242 of the trial (the patch's nets, the nets whose pins it changed,
       among them the clock input of the leaf, the new clock net, the chain
       links and net286, and the nets of the removed cells), 25 for the port
       flops' hold buffers, 3 for further memory buffers, and 24 (a tenth of
       the patch's own nets) for neighbours that a later route may move,
       although the trial moved none
     - 294

The trial was a route of the same stages, so the allowance for moved
neighbours stands for a later change to the patch or its hold buffers, not for
any variation between runs.

Sign-off of itd_eco
-------------------

``signoff run signoff/itd_eco.toml --out build/signoff/eco``::

    FAIL  rebuilt      1 of 13 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        ...
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for itd_eco: run once with --record, and commit it
    SIGNOFF FAIL itd_eco (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The two failures were expected of a first run. views/ still held release 2.0's
views, against which the ECO's differ on cmd_data's arcs, and runs/signoff.csv
had no row for itd_eco. The ECO's views were then committed (aca1b3c), and the
release run records the row. Every other check passed, the frozen table and
all seven goals among them.

``make eco-views-check`` passed all 13 checks, and ``make eco-own-checks``
failed none of 8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (release 2.0)
     - R13 (ECO)
   * - Setup slack, func, SS / TT / FF
     - +55.8 / +324.1 / +410.3 ps
     - +55.8 / +324.1 / +410.3 ps
   * - Hold slack, func, SS / TT / FF
     - +20.8 / +21.3 / +10.6 ps
     - +20.2 / +21.7 / +11.4 ps
   * - Setup and hold, shift, SS / TT / FF
     - +6.43 / +6.60 / +6.69 ns; +41.4 / +24.6 / +10.6 ps
     - +6.43 / +6.60 / +6.69 ns; +41.4 / +24.6 / +11.4 ps
   * - Worst memory input hold at FF, sign-off
     - 10.6 ps (u_group_a0 wd_in[33])
     - 11.4 ps (u_group_a0)
   * - Own hold at FF, registers / memory inputs
     - 14.2 / 11.8 ps
     - 14.2 / 12.5 ps
   * - Views check, largest model difference
     - 5.70 ps (cmd_data[30], SS), 2 of 13 failed
     - 0.88 ps (scan_out[5], shift at SS), 0 of 13 failed
   * - cmd_data input hold at SS, func model against netlist
     - 105.65 against 111.35 ps (cmd_data[30])
     - 21.85 against 21.72 ps (cmd_data[0])
   * - Command port at SS, hand-off constraints on the netlist: worst input
       setup / input hold
     - 758.1 ps (cmd_valid) / 52.8 ps (cmd_data[4])
     - 994.0 ps (cmd_valid; cmd_data from 1,028 ps) / 18.6 ps (cmd_data[18])
   * - Own clock check, SS insertion det, fab, adc, scan_clk
     - 319.2, 293.0, 276.9, 324.4 ps
     - 319.2, 295.0, 276.9, 324.4 ps
   * - Skew at SS, fab_clk; det-fab gap SS / FF
     - 11.4 ps; 0.0 / 6.4 ps
     - 10.3 ps; 0.5 / 6.6 ps
   * - Registers, synthesized cells
     - 22,222, 92,072
     - 22,247, 91,994
   * - Routed cell area, hold and delay cells
     - 15,137 um2, 1,084 cells (0.54%)
     - 15,146 um2, 1,087 cells (0.54%)
   * - Power at TT, IR drop VDD
     - 107.55 mW, 1.09%
     - 107.59 mW, 1.09%
   * - Bench: sector_cycles, dropped, det recovery word
     - 18,608, 0, 16,932 ps
     - 18,608, 0, 16,932 ps
   * - Mutants (sign-off)
     - 27 of 30, 19 of 20
     - 28 of 30 with the command port runs, 27 of 30 by the design's own bench
       alone, which binds at a release; 19 of 20

What was not run: the release bars and extra DRC draws, which belong to the
release build.
