# Top layout settings

export DESIGN_NAME = trombone_rcu
export DESIGN_NICKNAME = trombone_rcu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
TOP_DIR := $(FLOW_DIR)/trombone_rcu
LANE_VIEWS := $(abspath $(WORK_HOME)/../rcu_lane/views)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/trombone_rcu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/trombone_rcu.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Cells: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SRAMs (ray queue and the two L2 banks) and the four placed lanes
TOP_MACROS = fakeram7_64x256 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/rcu_lane.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(LANE_VIEWS)/rcu_lane_slow.lib

# Corners for repair: the SRAMs' typical view in both, the lanes' own views
SRAM_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/rcu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/rcu_lane_fast.lib

# Floorplan
# The outline and its derivation are in flow/trombone_rcu/outline.mk.
include $(TOP_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan_settings.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# The channels between the lanes hold row pieces 8.64 um wide inside the
# halos, which only taps would fill
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 10.0
export BUMP_TABLE = $(TOP_DIR)/bump_table.txt

# Scan: eight chains, each a top segment that runs on into one lane chain
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = *stage1_q*
export SCAN_GATE_GROUPS = 1
export SCAN_BLOCK_PINS = {u_lane0/scan_in[0] u_lane0/scan_out[0]} {u_lane0/scan_in[1] u_lane0/scan_out[1]} \
	{u_lane1/scan_in[0] u_lane1/scan_out[0]} {u_lane1/scan_in[1] u_lane1/scan_out[1]} \
	{u_lane2/scan_in[0] u_lane2/scan_out[0]} {u_lane2/scan_in[1] u_lane2/scan_out[1]} \
	{u_lane3/scan_in[0] u_lane3/scan_out[0]} {u_lane3/scan_in[1] u_lane3/scan_out[1]}

# Pins: rays west, hits east, refill and the rest south
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pin_place.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Routing layers: the top ends at M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_settings.tcl

# Clock tree and repair
# The trunk and H to the lane gates are built by hand ahead of the tree
# builder, which then makes the trees of the top's own registers and clk_noc.
# A step of 150 um between SLVT trunk buffers is near the least delay per um
# on M7 at double width.
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export TRUNK_GATE = ICGx4_ASAP7_75t_SL
export TRUNK_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export TRUNK_STEP = 150.0

# The top's registers meet the lanes' sinks, which the lane pins reach about
# 160 ps after the middle of the H and the lane trees 160 ps after that. The
# ungated registers' tap is seven buffers deep (about 23 ps each): since the
# dispatcher's ray registers stand behind gates of their own, the tree below
# the tap ends about 40 ps sooner (run top-route-10). The clock
# gates' tap is one buffer beside the middle one, since its tree, a gate and
# a region's tree take about 300 ps. A region of at most 200 registers within
# 60 um gets a tree of 60 to 80 ps, and the routed ECO delays early regions
# (BALANCE_* in the Makefile).
export TRUNK_TAP_DEPTH = 7
export GATE_TAP_DEPTH = 1
export GATE_SINKS = 200
export GATE_SPAN = 60.0
export GATE_LEAST_SINKS = 30

# clk_noc's ungated registers wait about 100 ps for the refill gate's tree
export NOC_TAP_BUFFER = BUFx6f_ASAP7_75t_L
export NOC_TAP_DEPTH = 6
export TRUNK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TRUNK_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 30 -sink_clustering_max_diameter 50 \
	-buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired once, in the routed ECO, on extracted wires at both
# corners. The estimates after the tree and after global route priced the
# trunk's wide M6 and M7 wires at up to three times their extracted delay,
# so the lanes' clock pins looked late there, and repair on them padded the
# lane inputs for hold that the routed layout does not need (run top-route-10).
export HOLD_SLACK_MARGIN = -1000
export SETUP_SLACK_MARGIN = 0

# Routing and the GDS, with the routed lane merged in
# The SRAMs have no layout, so the merge takes their outlines only.
export ADDITIONAL_GDS = $(abspath $(WORK_HOME)/../rcu_lane/final/rcu_lane.gds)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
