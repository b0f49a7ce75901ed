# Ray lane layout settings

export DESIGN_NAME = rcu_lane
export DESIGN_NICKNAME = rcu_lane
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow
LANE_DIR := $(FLOW_DIR)/rcu_lane

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/rcu_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rcu_lane.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Cells: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SRAMs: node cache, descent stack and the eight brick banks
LANE_MACROS = fakeram7_256x32 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners for repair: slow and fast, the SRAMs' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline and its derivation are in flow/rcu_lane/outline.mk.
include $(LANE_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/repair_settings.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Scan: two chains, stitched by place after the first placement
export SCAN_CHAINS = 2
export SCAN_EXCLUDE = *stage1_q*

# Pins: all on the south edge
export PRE_IO_PLACEMENT_TCL = $(LANE_DIR)/pin_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Routing layers: the lane ends at M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_settings.tcl

# Clock tree and repair
# SLVT buffers and leaf clusters of 30 sinks within 50 um keep the tree to
# five levels, about 205 ps at SS against the lane's 235 ps share.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 30 -sink_clustering_max_diameter 50 \
	-buf_list {$(CLOCK_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing and the GDS
# The descent stack's macro has no layout, so the merge takes its outline only.
export GDS_ALLOW_EMPTY = fake.*
