# Flow settings by stage

# kit and run
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS = 6
export DESIGN_NAME = itd
export SDC_FILE = constraints/func.sdc

# engine grade
# Four engines are the default. NUM_ENGINES=3 builds the grade of release 1.x on its own
# outline, in folders of its own, and signs it off as the variant itd-e3.
export NUM_ENGINES ?= 4
# The four-engine grade keeps the pin places of release 2.1's abstract, so the chip sees
# the same abstract, and the three-engine grade places its pins anew.
ifeq ($(NUM_ENGINES),4)
GRADE =
SIGNOFF_VARS =
export PIN_PLACES = flow/pin_places.tsv
else ifeq ($(NUM_ENGINES),3)
GRADE = _e3
SIGNOFF_VARS = -D grade=e3 -D tag=-e3
export PIN_PLACES =
else
$(error NUM_ENGINES is $(NUM_ENGINES); the grades are 4 and 3)
endif
export RESULTS_DIR = build/flow$(GRADE)

# libraries at the slow corner: flops RVT, logic RVT and LVT, clock gates LVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export SLOW_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram7_256x256.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* HB*_ASAP7_75t_* *xp33_ASAP7_75t_* \
  DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_R ICG*DC_ASAP7_75t_L

# clock gates
# Synthesis puts one gate of the LVT ICGx1 to ICGx5 family on each enable of the banks
# named here, at most CLOCK_GATE_MAX_BITS flops a gate, and placement sizes it within that
# family by its load. The flops stay RVT. A bank is named when it loads in a few percent
# of its clock's cycles on the workload run and its enable has the slack of the gating
# check, as the bank table of the specification's power section gives. Port registers,
# synchronizers and reset synchronizers and the registers behind the smoother's own gate
# are never gated.
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_GATE_MAX_BITS = 24
export CLOCK_GATED_BANKS = g_engine*u_trellis_engine/u_metric_store.entries* \
  g_engine*u_trellis_engine/u_sample_store.entries* \
  g_engine*u_trellis_engine/u_window_fetch.u_*_stream.buffer_data* \
  g_engine*u_trellis_engine/u_window_fetch.u_*_stream.buffer_layout* \
  g_engine*u_trellis_engine/u_window_fetch.u_*_stream.commands* \
  g_engine*u_trellis_engine/queue* \
  g_engine*u_trellis_engine/forward_command* g_engine*u_trellis_engine/forward_levels* \
  g_engine*u_trellis_engine/backward_command* g_engine*u_trellis_engine/backward_levels* \
  g_engine*u_trellis_engine/backward_start* \
  g_engine*u_trellis_engine/llr_wr_* g_engine*u_trellis_engine/tail_* \
  g_engine*u_trellis_engine/st_window* g_engine*u_trellis_engine/st_sum* \
  u_ingest/u_adc_fifo.storage* u_sample_buffer/u_detect_sequencer.win_cmd* \
  u_llr_store/g_writer*u_writer_queue.a_* u_llr_store/g_writer*u_writer_queue.b_* \
  u_llr_store/g_writer*u_writer_queue.c_* u_output_stage/u_beat_fifo.storage*
# Sizes by flop count, from the kit's SS tables at 0.45 fF of clock pin and 0.12 fF of
# leaf wire a flop: ICGx5 takes 43.6 ps at 24 flops, 7 ps more than the BUFx16f leaf
# buffer at its mean load in release 2.1, and the smaller sizes stay within 5 ps of that.
# At 32 flops a gate the first gated layout broke the 60 ps clock slew limit at TT on 53
# metric-store flops, so a 63-bit entry takes three gates of 21.
export CLOCK_GATE_SIZES = 8 ICGx2_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L
export CLOCK_GATE_EXCLUDED = u_ingest/u_adc_fifo.port_* u_output_stage/u_command_parser.port_* \
  u_output_stage/u_port.* u_wb_pipe/* u_ingest/u_adc_fifo.*_sync.* u_*_reset_sync.* u_offset_smoother/*

# floorplan
# Each grade's core is fixed at its RTL freeze: 53% starting utilization on the frozen
# netlist, a die of 295.92 um square at four engines and 287.28 um at three, with the
# margin. CORE_UTILIZATION is the target that the floorplan check measures against.
export CORE_UTILIZATION = 53
# The cores were sized at 53% on the netlists of the RTL freeze (53.06% at four engines,
# run R11). Later netlists keep the core and may only lie at or below that target: the
# clock-gated netlist fills 52.4% of the same core, as its load-enable muxes are gone.
export CORE_FROZEN = 1
ifeq ($(NUM_ENGINES),3)
export CORE_WIDTH = 285.12
export CORE_HEIGHT = 285.12
else
export CORE_WIDTH = 293.76
export CORE_HEIGHT = 293.76
endif
export CORE_MARGIN = 1.08
export MACRO_CHANNEL = 10
export MACRO_GAP = 2
export MACRO_HALO = 1.08
export ROW_MIN_WIDTH = 14
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export FETCH_STRIP = 15
# The ingest strip gave 2 um to the four engine slices, which came out 0.44 um past the
# write-back corridor at 10 um.
export INGEST_STRIP = 8
# Engine slices and the second write-back stage are sized at these densities on their
# cells as they will be after scan replacement.
export ENGINE_DENSITY = 0.65
export WB_STAGE_DENSITY = 0.4

# pins and routing layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export CLOCK_PIN_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5

# power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 10.8
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 21.6
export PDN_MACRO_M5_PITCH = 5.4
export MACRO_GRID_HALO = 0.5
export IR_ACTIVITY = 0.2

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SETUP_SLACK_MARGIN = 0

# spare cells
# Groups of spare cells for metal-only ECOs, set after global placement (flow/spares.tcl).
# A group holds what a fix in this design needs: a quarter in the design's scan flop, the
# tree's leaf buffer (so that a spare flop joins a clock leaf as release 2.1's ECO did),
# the hold repair's buffer, inverters, the common two-input gates and an AO22 for a
# multiplexer. Every spare's name begins with SPARE_PREFIX; the steps that walk registers
# skip that prefix.
export SPARE_PREFIX = FIRM
# The three-engine grade needs nearly as many groups for the same reach over its outline
# but has fewer cells, so its group leaves out one flop and the AOI22 (13 cells in place of
# 15), which keeps its spares near the same share of its cells.
ifeq ($(NUM_ENGINES),3)
export SPARE_GROUP = SDFHx1_ASAP7_75t_R 3 BUFx16f_ASAP7_75t_L 1 BUFx2_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 \
  NAND2xp5_ASAP7_75t_R 1 NOR2xp67_ASAP7_75t_R 1 AOI21xp5_ASAP7_75t_R 1 OAI21xp5_ASAP7_75t_R 1 \
  XOR2xp5_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1
else
export SPARE_GROUP = SDFHx1_ASAP7_75t_R 4 BUFx16f_ASAP7_75t_L 1 BUFx2_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 \
  NAND2xp5_ASAP7_75t_R 1 NOR2xp67_ASAP7_75t_R 1 AOI21xp5_ASAP7_75t_R 1 OAI21xp5_ASAP7_75t_R 1 \
  AOI22xp5_ASAP7_75t_R 1 XOR2xp5_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1
endif
# Every spare input is tied low, at most this many inputs on a tie. The kit's TIELO has
# no load limit of its own, so the count is the limit.
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_INPUTS = 8
# A diagonal lattice of this step (neighbours 1.41 times as far) is the floor. Groups are
# then added until every logic cell after global placement lies within SPARE_AIM
# (Manhattan, centre to centre) of a group, and the check allows SPARE_REACH on the final
# layout, where legalization and the tree have moved cells.
export SPARE_PITCH = 20
export SPARE_AIM = 20
export SPARE_REACH = 21
# The engine slices get a group for every so many of their cells. With every lattice point
# kept, the lattice already covers the slices more densely, and 2,000 keeps the share of
# spare cells within its 1.6%.
export SPARE_CELLS_PER_GROUP = 2000
# Units without a region of their own, each of which gets at least one group.
export SPARE_UNITS = u_ingest u_sample_buffer u_offset_smoother u_llr_store u_output_stage
# Groups stand this far from the core's edge (pins and port buffers), from the memories
# (their hold buffers beside the pins) and, in sites, from the tap cells.
export SPARE_EDGE_CLEARANCE = 1
export SPARE_MACRO_CLEARANCE = 4
export SPARE_TAP_CLEARANCE = 2

# clock tree and timing repair
# Repair sees the slow and the fast corner, the memories' typical view in both, and the
# shift mode beside the functional one.
export FAST_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
  $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_FF_nldm_220122 SIMPLE_$(vt)_FF_nldm_211120 \
    AO_$(vt)_FF_nldm_211120 OA_$(vt)_FF_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
  $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram7_256x256.lib
export SHIFT_SDC_FILE = constraints/shift.sdc
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L INVx4_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L \
  INVx13_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_PORT_BUFFER = BUFx4f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 15
# The repair on the routed wires aims 3 ps above the specification's 11 ps at the
# memory pins, for the estimated wires of the nets that it adds.
export HOLD_ECO_MARGIN = 14
# Memory inputs are padded beside their pins up to this aim on the routed wires, 7 ps
# above the specification's 11 ps, because the sign-off's extraction read one of them 5 ps
# lower than the flow's.
export MEMORY_HOLD_AIM = 18
export MEMORY_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# The padding rounds stop at the first that pads nothing, or after this many.
export MEMORY_PAD_ROUNDS = 4
# The east outputs keep 20 ps more for the budgets of the hand-off constraints.
export OUTPUT_HOLD_PAD = 20
export CTS_MATCH = 10

# routing
# Capacity kept back on each layer for the detailed router, as layer range and share.
export GLOBAL_ROUTE_ADJUSTMENTS = M2-M7 0.25

# fill and final views
export FILL_CELLS = $(foreach vt,R L,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS and picture
# The kit ships no layout of its memories, so they stay black boxes in the GDS.
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export BLACK_BOXES = fakeram7_.*
# The three-engine grade's pictures stay in its build folder.
ifeq ($(NUM_ENGINES),3)
export PICTURE = $(RESULTS_DIR)/layout.png
export FLOORPLAN_PICTURE = $(RESULTS_DIR)/floorplan.png
else
export PICTURE = doc/layout.png
export FLOORPLAN_PICTURE = doc/floorplan.png
endif
export PICTURE_WIDTH = 640
PYTHON_EXE ?= python3

# hand-off views
# Timing views are written at each corner from one extraction; see flow/views_layout.tcl.
export VIEWS_DIR = $(RESULTS_DIR)/views
export VIEWS_CORNERS = SS TT FF
export VIEWS_MODES = func shift
export VIEWS_THREADS = 3
# A timing model may differ from the routed netlist by this much on a port path (ps).
export VIEWS_LIMIT = 5
# In the functional mode these ports are bounded by set_max_delay -ignore_clock_latency,
# which a timing model cannot follow because its checks hold the clock latency, so their
# differences are reported only.
export VIEWS_FUNC_LATENCY_FREE_PORTS = det_rst_n fab_rst_n adc_rst_n
# The abstract must carry the supplies on M7 and block every layer the block routes on.
export VIEWS_SUPPLY_LAYER = M7
export VIEWS_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7
