# Mirror buffer flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VARIANT ?= base

export DESIGN_NAME = mirror_buffer
export DESIGN_NICKNAME = mirror_buffer
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = $(VARIANT)

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Wire model
# With the platform's model the placed base read 1.0 ns and its global routes 0.5 ns more slack
# than the routed block on its failing endpoints, so every stage that loads the design reads values
# fitted to this block's extraction instead (runs record Wire model at f8fa89c).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/wire_rc.tcl

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
ifeq ($(VARIANT),final)
export VERILOG_DEFINES = -D SET_CLEANING
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7299
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
ifeq ($(VARIANT),final)
# The final revision takes the outline, rows, tracks, pins, macros, blockages and grid from the
# base's floorplan DEF, which make writes after the base's floorplan stage, and none of the
# scripts that drew them runs again. Its hooks add the supply nets before the DEF is read, the
# macros' locked status and the scan flops after it, and the supply connections in place of
# the grid. The stock tracks and row cutting are replaced by the empty script.
export FLOORPLAN_DEF = $(PROJECT_ROOT)/build/flow/base/results/ihp-sg13g2/mirror_buffer/base/floorplan.def
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/frozen_supplies.tcl
export MAKE_TRACKS = $(FLOW_HOME)/scripts/noop.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/frozen_floorplan.tcl
export TAPCELL_TCL = $(FLOW_HOME)/scripts/noop.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/supplies.tcl
else
# The box is 1920 um with a 960 um notch, sized from the cell area after the tree and repair. The
# placed base comes to 758,000 um2 of cells and the final revision to 858,000, with 586,000 um2 of
# macros in both. The tree and timing repair add about 4% to the cells, which gives 1,374,000 and
# 1,478,000 um2 over an L of 2,764,800 um2, that is 49.7% and 53.5%. A 1900 um box would leave the
# final revision 0.4 points under its 55% ceiling while setup repair is still open, so the next
# size up is used. The core edges sit on the site and row grid.
export DIE_AREA = 0 0 1920 1920
export CORE_AREA = 10.08 11.34 1909.92 1908.9
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
endif

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/capture_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ties.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The tree builder took sg13g2_buf_16 for all 1,727 buffers of base (70,000 um2, 45 um2 each). A
# tree buffer drives at most eight sinks or buffers here, which sg13g2_buf_8 does at half the area.
export CTS_BUF_LIST = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
# Decap cells are left out of the fill, because placed after detailed routing they can break the
# kit's Metal1 spacing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Detailed routing stops after pass 11, and the antenna rounds after it are left out. On base the
# passes from the eighth on took 9 to 18 minutes each on one thread, because the violations left
# sit in one stretch of the spine, and took them from 938 to 259 (runs record Fourth routed pass).
export DETAILED_ROUTE_END_ITERATION = 11
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
# The flow repairs slew, capacitance and timing on the global routes. Each repair ends with an
# incremental global route, which flow/global_route.tcl limits to three congestion iterations.
export SKIP_INCREMENTAL_REPAIR = 0
# Bank 2's read data reach the strip only round through the spine, and with ten congestion
# iterations the router left 233 of them straight over row 3. With 30 it ended with no overflow
# after 13 (runs record Third floorplan trial). A few gcells left over would be handed to the
# detailed router, which has the spare tracks of the neighbouring gcells.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna repair on the global routes is left out. Its second round stopped the stage with
# GRT-0232 (congestion too high) in its own incremental route, after 20 minutes, because that
# route does not take the residual overflow that the first global route leaves.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# Timing ECO
# The corners' capacitance is spread around the extracted value as in sign-off's parasitics,
# up for slow and down for fast.
export ECO_CORNER_RC = slow 1.12 fast 0.88
export ECO_ANTENNA_ROUNDS = 3
# The ECO's routes stop after five passes. With ten, passes 6 to 10 of a round took 45 minutes on
# one thread in the spine and went from 761 to 541 violations. With five, the violations left in
# the spine corner grew from round to round on base (800, 1,540, 2,276; runs record Timing ECO in
# rounds on base B). With the spine's lanes each round leaves 1 to 3 (runs record Spine lanes at
# the top bank row).
export ECO_ROUTE_END_ITERATION = 5
# Setup repair in the ECO with new buffers made setup worse on base in the fifth pass (runs record
# Fifth routed pass): -0.782 to -1.478 ns, and -0.776 to -3.136 ns with the held data moved,
# because the new nets were routed on longer wires than it had timed. It now sizes cells and swaps
# pins only, and repeats on the extracted wires of each round.
export ECO_SETUP_REPAIR = 1
export ECO_SETUP_ARGS = -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Each round after the first times the last round's extracted wires and repairs again
export ECO_ROUNDS = 3
export ECO_DRIVE_CELL = sg13g2_buf_8
# A driver on one of the worst failing paths whose output slews slower than this gets a buffer
export ECO_SLOW_PATHS = 1000
export ECO_SLOW_SLEW = 0.5
# Rerouted nets keep their old global routes, with bridges to moved and new pins
export ECO_KEEP_GUIDES = 1
# The nets of the router's last violations can then be rerouted from new global routes, in
# rounds that end when a round removes none. On the fourth pass's ECO database of base this took
# 134 violations to 10 in one round (runs record Fifth routed pass), but since the spine lanes
# the violations sit in bank 3's north-west corner, and the round removes none there: 126 to
# 126 on the seventh pass and 415 to 417 report lines on the eighth. On the eighth its new
# global routes took two nets named in the report that it read from 213 and 593 um to 3.7 and
# 3.4 mm (0.76 and 0.75 pF), and setup from -2.889 ns after the diodes to -6.809 ns (runs
# record Eighth routed pass with the port buffers at their pins). The cleanup is therefore off.
export ECO_CLEANUP_ROUNDS = 0
export ECO_CLEANUP_END_ITERATION = 5
# The closing rounds delay the clock of a register that still misses setup after the sizing, with
# one delay cell per leaf clock net, where the register's outputs have ECO_SKEW_OUT ns of setup
# slack and its inputs ECO_SKEW_HOLD ns of hold slack (flow/eco_common.tcl, delay_capture_clocks),
# a little over the delay cell's 0.106 ns at fast and its buffer's; 0.2 had kept u_snoop.line_data[48]
# (hold 0.19 ns at its data pin) at -0.105 ns in the repair stage on the eighth pass
# Register clock pins over ECO_CLOCK_SLEW ns at slow on the ECO's extraction get a leaf buffer with
# the loads within ECO_CLOCK_GROUP um (flow/eco_repair.tcl). The limit is sign-off's 150 ps at
# typ_1p20V_25C: on the eighth pass the worst register clock pins read 1.38 to 1.62 times their
# typ slew at slow (181.0 to 249.5 ps on the slot clock's far register, 122.8 to 198.7 ps on the
# snoop's line_poison), so 0.20 ns at slow covers 145 ps at typ and more.
export ECO_CLOCK_SLEW = 0.20
export ECO_CLOCK_GROUP = 30
# The fourth stage routes the nets of the last route's violations again, in up to
# ECO_REPAIR_ROUNDS rounds of ECO_REPAIR_END_ITERATION passes, each with a closing round:
# a net whose driver has more than ECO_REPAIR_SLACK ns of setup slack on a new global route, any
# other on its old one widened by ECO_REPAIR_GROW gcells (flow/route_repair.tcl). The fifth and
# sixth stages repair their own routes in the same way. On the eighth
# pass's 78 nets of bank 3's corner, widened routes alone stayed at 158 to 251 violations after
# eight to ten passes, 26 new routes (slack over 1 ns) at 123, and 43 (over 0.5 ns) went to 71
# after four passes, where all 78 on new routes cleared in five but took setup to -3.980 ns.
# The eighth pass's base took twelve closing rounds after its repair, in five runs of up to four,
# from -3.813 ns after the new routes to +0.024 ns, so a run has room for twelve.
export ECO_REPAIR_ROUNDS = 12
export ECO_REPAIR_SLACK = 0.5
export ECO_REPAIR_GROW = 3
export ECO_REPAIR_END_ITERATION = 20
export ECO_REPAIR_NEIGHBOURS = 20
# With at most ECO_REPAIR_NEIGHBOURS violations left, a cell that the stage added within
# ECO_REPAIR_MOVE_NEAR um of one is moved ECO_REPAIR_MOVE_AWAY um off it first
# (flow/route_repair.tcl, move_cells_off_faults)
export ECO_REPAIR_MOVE_NEAR = 5.0
export ECO_REPAIR_MOVE_AWAY = 15.0
export ECO_SKEW_CELL = sg13g2_dlygate4sd1_1
export ECO_SKEW_OUT = 1.0
export ECO_SKEW_HOLD = 0.17
export ECO_SKEW_ENDPOINTS = 100
# A clock gate's clock is delayed with less output slack behind the gate and less hold slack, since
# the delay and its buffer take 0.33 ns at slow and 0.16 ns at fast and the hold repair of the same
# round repairs what the fast delay leaves: on the eighth pass's repair stage the two slot gates
# left at -0.25 and -0.14 ns had 0.52 ns of output slack behind them and 0.11 to 0.12 ns of hold.
export ECO_SKEW_GATE_OUT = 0.5
export ECO_SKEW_GATE_HOLD = 0.1
# A delay and its buffer add about 0.33 ns at slow (above): a clock is delayed only where every
# register behind it then stays ECO_SKEW_BAR_MARGIN inside sign-off's bar on the mean clock
# arrival, ECO_SKEW_BAR_FUNC for a register on a functional port path and ECO_SKEW_BAR_SHIFT for
# any other, since in shift every scan register is on scan_en's path (flow/eco_common.tcl,
# clock_bar_excess). The test pins ECO_TEST_PORTS make no functional port path.
export ECO_SKEW_STEP = 0.35
export ECO_SKEW_BAR_FUNC = 0.5
export ECO_SKEW_BAR_SHIFT = 1.2
export ECO_SKEW_BAR_MARGIN = 0.1
# A closing round first takes a register that arrives later than its bar less
# ECO_SKEW_BAR_REPAIR_MARGIN off the nearest clock delay above it (clock_bar_repair)
export ECO_SKEW_BAR_REPAIR_MARGIN = 0.0
export ECO_TEST_PORTS = scan_mode scan_en
# The closing rounds' clock delays and their buffers and the leaf buffers stay out of the spine's
# lanes, the box of the soft blockages ECO_SPINE_LANE um wide (flow/eco_common.tcl,
# clock_cells_out_of_lanes)
export ECO_SPINE_LANE = 10.0
