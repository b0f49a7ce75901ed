# Trombone-RCU build

include tools/tools.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_DIR ?= signoff
SIGNOFF_OUT ?= build/signoff

.PHONY: all lane top ci tools-check clean-flow
all: lane top

# Cell libraries
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis and layout
# The inverting flops (DFFHQN) are the only ones with a scan twin, clock gates
# are instantiated in RTL, and the platform bars the smallest sizes.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE)

# Sources, from each level's design description
# The SRAM models are not among them: each level's sign-off configuration names
# them as macro models, and a simulation of the RTL adds them.
DESIGN_DIR ?= designs
design_files = $(shell test -f $(DESIGN_DIR)/$(1).json && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_DIR)/$(1).json)
macro_models = $(shell python3 flow/macro_models.py $(SIGNOFF_DIR)/$(1).toml)
design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_DIR)/$(1).json)
design_reset = $(shell python3 -c 'import json,sys; r=json.load(open(sys.argv[1]))["reset"]; print("%s=%d" % (r["port"], r["active"] == "high"))' $(DESIGN_DIR)/$(1).json)
need_sources = @test -n "$(strip $(2))" || { echo "$(1): no sources in $(DESIGN_DIR)/$(1).json"; exit 1; }
LANE_MACROS := fakeram7_256x32 fakeram_256x128 fakeregfile_64x64
TOP_MACROS := fakeram7_64x256 fakeram7_256x256
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)

# Stage runner: NAME, STAMP and LOG, then inputs, then -- and the command
stage = flow/stage.sh

tools-check:
	@for tool in $(TOOL_NAMES) openroad signoff python3; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)" || { echo "tools: FLOW_HOME is not set"; exit 1; }
	@echo "tools: all found"

# ---------------------------------------------------------------------------
# Lane partition

LANE := $(BUILD)/rcu_lane
LANE_RESULTS := $(LANE)/results/asap7/rcu_lane/base
LANE_SOURCES = $(call design_files,rcu_lane)
LANE_FLOORPLAN_INPUTS := flow/rcu_lane/config.mk flow/rcu_lane/outline.mk flow/repair_settings.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/rcu_lane/macro_place.tcl flow/rcu_lane/pdn.tcl constraints/rcu_lane.sdc
LANE_PLACE_INPUTS := flow/rcu_lane/pin_place.tcl flow/scan_stitch.tcl

.PHONY: synth-rcu_lane floorplan-rcu_lane global-place-rcu_lane place-rcu_lane
.PHONY: cts-rcu_lane route-rcu_lane eco-rcu_lane final-rcu_lane views-rcu_lane equivalence-rcu_lane
lane: check-rcu_lane timing-rcu_lane early-rcu_lane views-rcu_lane

synth-rcu_lane: tools-check
	$(call need_sources,rcu_lane,$(LANE_SOURCES))
	@$(stage) "synthesis rcu_lane" $(LANE)/stamps/synth $(LANE)/logs/synth.log \
	  $(LANE_SOURCES) constraints/rcu_lane.sdc tools/synth.tcl -- \
	  $(call synth_command,rcu_lane,$(LANE_SOURCES),,$(call macro_libs,$(LANE_MACROS)),$(LANE)/synth)
	@$(call synth_summary,$(LANE)/logs/synth.log)

floorplan-rcu_lane: synth-rcu_lane
	@$(stage) "floorplan rcu_lane" $(LANE)/stamps/floorplan $(LANE)/logs/floorplan.log \
	  $(LANE)/synth/rcu_lane.v $(LANE_FLOORPLAN_INPUTS) -- \
	  $(call orfs_command,rcu_lane,do-yosys do-1_synth do-floorplan)

global-place-rcu_lane: floorplan-rcu_lane
	@$(stage) "global placement rcu_lane" $(LANE)/stamps/global_place $(LANE)/logs/global_place.log \
	  $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_PLACE_INPUTS) flow/rcu_lane/config.mk -- \
	  $(call orfs_command,rcu_lane,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-rcu_lane: global-place-rcu_lane
	@$(stage) "placement repair rcu_lane" $(LANE)/stamps/place $(LANE)/logs/place.log \
	  $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc -- \
	  $(call orfs_command,rcu_lane,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@$(stage) "timing repair rcu_lane" $(LANE)/stamps/repair $(LANE)/logs/repair.log \
	  $(LANE_RESULTS)/3_5_place_dp.odb $(LANE_RESULTS)/3_place.sdc flow/repair_settings.tcl -- \
	  $(call orfs_command,rcu_lane,do-3_6_place_repair_timing)
	@cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb

# Clock tree, routing and the final database with its GDS
cts-rcu_lane: place-rcu_lane
	@$(stage) "clock tree rcu_lane" $(LANE)/stamps/cts $(LANE)/logs/cts.log \
	  $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc flow/post_cts.tcl flow/rcu_lane/config.mk -- \
	  $(call orfs_command,rcu_lane,do-4_1_cts do-4_cts)

route-rcu_lane: cts-rcu_lane
	@$(stage) "routing rcu_lane" $(LANE)/stamps/route $(LANE)/logs/route.log \
	  $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc flow/rcu_lane/config.mk -- \
	  $(call orfs_command,rcu_lane,do-5_1_grt do-5_2_route do-5_3_fillcell)

eco-rcu_lane: route-rcu_lane
	$(call eco_stage,rcu_lane,$(call macro_libs,$(LANE_MACROS)),$(call macro_libs,$(LANE_MACROS)))

final-rcu_lane: eco-rcu_lane
	@$(stage) "final rcu_lane" $(LANE)/stamps/final $(LANE)/logs/final.log \
	  $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc -- \
	  $(call orfs_command,rcu_lane,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@$(call final_views,rcu_lane)

# Timing ECO on the routed database: the last misses are repaired with
# extracted parasitics at both corners, and the touched nets routed again.
# The result is the flow's 5_route.odb, from which the final stage goes on.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10

# The top's clock gate regions are brought up to 505 ps, about 20 ps before
# the lanes' earliest registers, in steps of one buffer. At 520 ps the delayed
# regions launched too late into the lane gates' enables (run top-clock-1).
BALANCE_EARLIEST ?= 505
# The registers that drive lane inputs come up to 560 ps. A lane's input
# hold time counts the lane's own tree, about 80 ps at the fast corner, and
# a buffer's delay there is about two thirds of that at the slow one, so
# these registers launch about 35 ps later at the fast corner (run
# top-route-10).
BALANCE_LANE_EARLIEST ?= 560
BALANCE_STEP ?= 17
BALANCE_BUFFER ?= BUFx6f_ASAP7_75t_L
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/base

# After hold repair the top's ECO takes back hold buffers on the input
# ports' paths where 25 ps of hold slack stays (run top-route-7). The reset
# synchronizer's output stage no longer moves up its tree, since the ungated
# registers' deeper tap keeps it within the port skew (run top-route-10).
# test_mode's tree reaches over 100 clock gates across the die, and its
# extracted wires put five of them 1 to 16 ps over the slew limit (run
# top-route-11), so the top's ECO repairs that tree first.
TOP_ECO_SETTINGS := ECO_STATIC_PORTS=test_mode TRIM_PORTS='s_ray_* m_hit_tready bist_start m_refill_arready m_refill_r*' \
  ECO_TRIM_TCL=flow/trombone_rcu/port_hold_trim.tcl TRIM_REGISTERS='u_ingress.* u_config.pin_q*' TRIM_HOLD_MARGIN=25
TOP_ECO_INPUTS := flow/trombone_rcu/port_hold_trim.tcl

# $(1) level, $(2) slow macro Liberty, $(3) fast macro Liberty, $(4) the
# level's own settings, $(5) the level's own scripts
define eco_stage
	@$(stage) "timing ECO $(1)" $(BUILD)/$(1)/stamps/eco $(BUILD)/$(1)/logs/eco.log \
	  $(call eco_results,$(1))/5_3_fillcell.odb $(call eco_results,$(1))/5_1_grt.sdc flow/eco.tcl $(wildcard flow/$(1)/clock_balance.tcl) $(5) $(ECO_TOOL_TCL) -- \
	  env ECO_TOOL_TCL=$(ECO_TOOL_TCL) ECO_CLOCK_TCL=$(wildcard flow/$(1)/clock_balance.tcl) BALANCE_EARLIEST=$(BALANCE_EARLIEST) \
	  BALANCE_LANE_EARLIEST=$(BALANCE_LANE_EARLIEST) BALANCE_STEP=$(BALANCE_STEP) BALANCE_BUFFER=$(BALANCE_BUFFER) BALANCE_CLOCK=clk_core ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_DB_IN=$(call eco_results,$(1))/5_3_fillcell.odb ECO_SDC=$(call eco_results,$(1))/5_1_grt.sdc \
	  ECO_DB_OUT=$(call eco_results,$(1))/5_route.odb ECO_SDC_OUT=$(call eco_results,$(1))/5_route.sdc \
	  ECO_DRC_REPORT=$(BUILD)/$(1)/reports/eco_drc.rpt ECO_SPEF=$(BUILD)/$(1)/reports/eco.spef \
	  ECO_SLOW_LIBS="$(SS_LIBS) $(2)" ECO_FAST_LIBS="$(FF_LIBS) $(3)" \
	  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  ECO_FILL_CELLS="$(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(4) \
	  $(pnr_command) flow/eco.tcl
	@grep -E "^eco:|worst slack|^tns" $(BUILD)/$(1)/logs/eco.log
endef

# Final views of a level: DEF, netlist, SDC, SPEF and GDS under final/
# A file is copied only when it differs, since sign-off may be reading the
# level's final views while the hand-off views are made. $(1) level
final_views = mkdir -p $(BUILD)/$(1)/final && \
	for ext in def v sdc spef gds; do \
	  cmp -s $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.$$ext $(BUILD)/$(1)/final/$(1).$$ext || \
	  cp $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.$$ext $(BUILD)/$(1)/final/$(1).$$ext || exit 1; \
	done && echo "final $(1): views in $(BUILD)/$(1)/final"

# ---------------------------------------------------------------------------
# Placed views of a level: DEF and netlist, checks and sign-off's early run
# PLACED_STAGE picks the saved stage; CI stops at global placement.

PLACED_STAGE ?= 3_place
PLACED_STEP = $(if $(filter 3_3_place_gp,$(PLACED_STAGE)),global-place,$(if $(filter 4_cts,$(PLACED_STAGE)),cts,place))

placed-%: FORCE
	@$(MAKE) --no-print-directory $(PLACED_STEP)-$*
	@$(stage) "views of $* at $(PLACED_STAGE)" $(BUILD)/$*/stamps/placed $(BUILD)/$*/logs/placed.log \
	  $(BUILD)/$*/results/asap7/$*/base/$(PLACED_STAGE).odb flow/write_views.tcl -- \
	  env LAYOUT_DB=$(BUILD)/$*/results/asap7/$*/base/$(PLACED_STAGE).odb \
	  LAYOUT_DEF=$(BUILD)/$*/placed/$*.def LAYOUT_NETLIST=$(BUILD)/$*/placed/$*.v \
	  $(pnr_command) flow/write_views.tcl

# Constraints on the placed design: every endpoint timed, every name found
constraints-%: placed-%
	@echo "constraints $*: checking the SDC on the placed design"
	@env TIMING_LEFS="$(CELL_LEFS) $(CHECK_LEFS_$*)" TIMING_LIBS="$(SS_LIBS) $(CHECK_LIBS_$*)" \
	  TIMING_DEF=$(BUILD)/$*/placed/$*.def TIMING_SDC=constraints/$*.sdc \
	  openroad -no_init -exit flow/check_constraints.tcl > $(BUILD)/$*/logs/constraints.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/constraints.log; exit 1; }
	@if sed -n '/constraints: reading/,$$p' $(BUILD)/$*/logs/constraints.log | grep -E "WARNING|ERROR"; then \
	  echo "constraints $*: FAIL, the timer warned while reading the constraints"; exit 1; fi
	@grep "constraints:" $(BUILD)/$*/logs/constraints.log

# Floorplan and scan targets against the placed design and the flow's settings
FLOW_SETTINGS := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_EXCLUDE
flow_setting = $(shell $(call orfs_command,$(1),print-$(2)) 2>/dev/null | sed -n 's/^$(2): //p')
check-%: constraints-%
	@env CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/placed/$*.def CHECK_LEFS="$(CELL_LEFS) $(CHECK_LEFS_$*)" \
	  CHECK_LEGALIZED=$(if $(filter 3_3_place_gp,$(PLACED_STAGE)),0,1) \
	  $(foreach name,$(FLOW_SETTINGS),FLOW_$(name)="$(call flow_setting,$*,$(name))") \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(BUILD)/$*/logs/check.log 2>&1; \
	  status=$$?; grep "check:" $(BUILD)/$*/logs/check.log; exit $$status

# Timing of the placed stage at the slow corner, with the worst paths
timing-%: placed-%
	@$(stage) "timing $*" $(BUILD)/$*/stamps/timing $(BUILD)/$*/logs/timing.log \
	  $(BUILD)/$*/results/asap7/$*/base/$(PLACED_STAGE).odb constraints/$*.sdc flow/report_timing.tcl -- \
	  env REPORT_DB=$(BUILD)/$*/results/asap7/$*/base/$(PLACED_STAGE).odb REPORT_SDC=constraints/$*.sdc \
	  REPORT_LIBS="$(SS_LIBS) $(CHECK_LIBS_$*)" REPORT_OUT=$(BUILD)/$*/reports/placed \
	  $(pnr_command) flow/report_timing.tcl
	@grep "timing:" $(BUILD)/$*/logs/timing.log

# Sign-off's early run on the placed DEF
early-%: placed-%
	signoff run $(SIGNOFF_DIR)/$*.toml --early $(BUILD)/$*/placed/$*.def --out $(SIGNOFF_OUT)/$*.early

CHECK_LEFS_rcu_lane = $(call macro_lefs,$(LANE_MACROS))
CHECK_LIBS_rcu_lane = $(call macro_libs,$(LANE_MACROS))

# ---------------------------------------------------------------------------
# Lane views for the top, one corner a session, from constraints without
# drivers, since a driver's delay would be counted into every arc

LANE_VIEWS := $(LANE)/views

# Views come from the routed lane, or from PLACED_STAGE where LANE_VIEW_STAGE
# names a placement stage (CI takes them from global placement)
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_ROUTED = $(filter 6_final,$(LANE_VIEW_STAGE))
LANE_VIEW_DB = $(LANE_RESULTS)/$(if $(LANE_VIEW_ROUTED),6_final,$(PLACED_STAGE)).odb
LANE_VIEW_SPEF = $(if $(LANE_VIEW_ROUTED),$(LANE)/final/rcu_lane.spef)

# $(1) corner, $(2) its cell Liberty
define lane_view
	@$(stage) "lane view $(1)" $(LANE)/stamps/view_$(1) $(LANE)/logs/view_$(1).log \
	  $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) $(LANE_VIEWS)/abstract.sdc flow/write_abstract.tcl -- \
	  env VIEW_DB=$(LANE_VIEW_DB) VIEW_SDC=$(LANE_VIEWS)/abstract.sdc \
	  VIEW_PROPAGATED=$(if $(filter 4_cts 6_final,$(if $(LANE_VIEW_ROUTED),6_final,$(PLACED_STAGE))),1,0) \
	  VIEW_SPEF=$(LANE_VIEW_SPEF) \
	  VIEW_LIB=$(LANE_VIEWS)/rcu_lane_$(1).lib VIEW_LEF=$(LANE_VIEWS)/rcu_lane.lef \
	  VIEW_LIBS="$(2) $(call macro_libs,$(LANE_MACROS))" \
	  $(pnr_command) flow/write_abstract.tcl
endef

views-rcu_lane: $(if $(LANE_VIEW_ROUTED),final-rcu_lane,placed-rcu_lane)
	@mkdir -p $(LANE_VIEWS)
	@grep -v "^set_driving_cell" constraints/rcu_lane.sdc > $(LANE_VIEWS)/abstract.sdc
	$(call lane_view,slow,$(SS_LIBS))
	$(call lane_view,typical,$(TT_LIBS))
	$(call lane_view,fast,$(FF_LIBS))

# Equivalence of the placed netlist with the RTL
# Scan is held off, and its outputs are left out of both designs.
equivalence-rcu_lane: placed-rcu_lane
	@mkdir -p $(LANE)/equivalence
	@$(stage) "reference rcu_lane" $(LANE)/stamps/reference $(LANE)/logs/reference.log \
	  $(LANE_SOURCES) -- \
	  $(call reference_command,rcu_lane,$(LANE_SOURCES),,$(call macro_libs,$(LANE_MACROS)),$(LANE)/equivalence/reference.v)
	@$(call equivalence_command,$(LANE)/equivalence/job,rcu_lane,$(LANE)/placed/rcu_lane.v,$(LANE)/equivalence/reference.v,$(LANE)/synth/stages,$(call design_clocks,rcu_lane),$(call design_reset,rcu_lane),scan_en=0,$(SS_LIBS) $(call macro_libs,$(LANE_MACROS)))

# The equivalence check refuses a reference whose RTL reads past an array's end
.PHONY: check-equivalence-bad
EQUIVALENCE_BAD := $(BUILD)/tests/equivalence_x
check-equivalence-bad:
	@mkdir -p $(EQUIVALENCE_BAD)
	@$(call reference_command,rcu_slot_read,tests/cases/equivalence_x/rcu_slot_read.sv,,,$(EQUIVALENCE_BAD)/reference.v) \
	  > $(EQUIVALENCE_BAD)/reference.log 2>&1 || { echo "equivalence check: no reference of the bad case"; exit 1; }
	@if $(call equivalence_command,$(EQUIVALENCE_BAD)/job,rcu_slot_read,$(EQUIVALENCE_BAD)/rcu_slot_read.v,$(EQUIVALENCE_BAD)/reference.v,$(EQUIVALENCE_BAD)/stages,clk,rst_n=0,,$(SS_LIBS)) \
	  > $(EQUIVALENCE_BAD)/equivalence.log 2>&1; then \
	  echo "equivalence check: passed a reference with a read past an array's end"; exit 1; fi
	@grep -q "the RTL leaves values undefined" $(EQUIVALENCE_BAD)/equivalence.log \
	  || { cat $(EQUIVALENCE_BAD)/equivalence.log; echo "equivalence check: the bad case failed for another reason"; exit 1; }
	@grep "FAIL" $(EQUIVALENCE_BAD)/equivalence.log
	@echo "equivalence check: the read past an array's end fails as expected"

# ---------------------------------------------------------------------------
# Top, with the four lanes as hardened blocks

TOP := $(BUILD)/trombone_rcu
TOP_RESULTS := $(TOP)/results/asap7/trombone_rcu/base
TOP_SOURCES = $(call design_files,trombone_rcu)
LANE_VIEW_FILES = $(wildcard $(LANE_VIEWS)/rcu_lane.lef $(LANE_VIEWS)/rcu_lane_*.lib)
TOP_FLOORPLAN_INPUTS := flow/trombone_rcu/config.mk flow/trombone_rcu/outline.mk flow/repair_settings.tcl \
	flow/trombone_rcu/floorplan_settings.tcl $(LAYOUT_TOOL_TCL_trombone_rcu) \
	flow/scan_swap.tcl flow/macros.tcl flow/trombone_rcu/macro_place.tcl flow/trombone_rcu/pdn.tcl flow/trombone_rcu/bump_table.txt \
	flow/trombone_rcu/tapcell.tcl constraints/trombone_rcu.sdc
TOP_PLACE_INPUTS := flow/trombone_rcu/pin_place.tcl flow/scan_stitch.tcl

.PHONY: synth-trombone_rcu floorplan-trombone_rcu global-place-trombone_rcu place-trombone_rcu
.PHONY: cts-trombone_rcu route-trombone_rcu eco-trombone_rcu final-trombone_rcu early-synth-trombone_rcu
top:
	$(MAKE) views-rcu_lane
	$(MAKE) check-trombone_rcu timing-trombone_rcu early-trombone_rcu final-trombone_rcu

# Synthesis times the lanes by their slow view where it exists
synth-trombone_rcu: tools-check
	$(call need_sources,trombone_rcu,$(TOP_SOURCES))
	@$(stage) "synthesis trombone_rcu" $(TOP)/stamps/synth $(TOP)/logs/synth.log \
	  $(TOP_SOURCES) constraints/trombone_rcu.sdc tools/synth.tcl $(LANE_VIEW_FILES) -- \
	  $(call synth_command,trombone_rcu,$(TOP_SOURCES),rcu_lane,$(call macro_libs,$(TOP_MACROS)) $(filter %_slow.lib,$(LANE_VIEW_FILES)),$(TOP)/synth)
	@$(call synth_summary,$(TOP)/logs/synth.log)

floorplan-trombone_rcu: synth-trombone_rcu
	@test -f $(LANE_VIEWS)/rcu_lane.lef || { echo "floorplan trombone_rcu: no lane views, run make views-rcu_lane"; exit 1; }
	@$(stage) "floorplan trombone_rcu" $(TOP)/stamps/floorplan $(TOP)/logs/floorplan.log \
	  $(TOP)/synth/trombone_rcu.v $(TOP_FLOORPLAN_INPUTS) $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-yosys do-1_synth do-floorplan)

global-place-trombone_rcu: floorplan-trombone_rcu
	@$(stage) "global placement trombone_rcu" $(TOP)/stamps/global_place $(TOP)/logs/global_place.log \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_PLACE_INPUTS) flow/trombone_rcu/config.mk $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-trombone_rcu: global-place-trombone_rcu
	@$(stage) "placement repair trombone_rcu" $(TOP)/stamps/place $(TOP)/logs/place.log \
	  $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@$(stage) "timing repair trombone_rcu" $(TOP)/stamps/repair $(TOP)/logs/repair.log \
	  $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_place.sdc flow/repair_settings.tcl $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-3_6_place_repair_timing)
	@cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

# Clock trunk and trees, routing and the final database with its GDS
cts-trombone_rcu: place-trombone_rcu
	@$(stage) "clock tree trombone_rcu" $(TOP)/stamps/cts $(TOP)/logs/cts.log \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc flow/post_cts.tcl flow/trombone_rcu/clock_trunk.tcl \
	  flow/trombone_rcu/config.mk $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-4_1_cts do-4_cts)

route-trombone_rcu: cts-trombone_rcu
	@$(stage) "routing trombone_rcu" $(TOP)/stamps/route $(TOP)/logs/route.log \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/trombone_rcu/config.mk $(LANE_VIEW_FILES) -- \
	  $(call orfs_command,trombone_rcu,do-5_1_grt do-5_2_route do-5_3_fillcell)

eco-trombone_rcu: route-trombone_rcu
	$(call eco_stage,trombone_rcu,$(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_slow.lib,$(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_fast.lib,$(TOP_ECO_SETTINGS),$(TOP_ECO_INPUTS))

final-trombone_rcu: eco-trombone_rcu
	@$(stage) "final trombone_rcu" $(TOP)/stamps/final $(TOP)/logs/final.log \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(LANE)/final/rcu_lane.gds -- \
	  $(call orfs_command,trombone_rcu,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@$(call final_views,trombone_rcu)

# Sign-off's supply feed points, from the top's die size and the bump table,
# which the project's drop check reads too
TOP_DIE = $(shell sed -n 's/^export DIE_AREA = 0 0 //p' flow/trombone_rcu/outline.mk)
BUMP_TABLE := flow/trombone_rcu/bump_table.txt
$(SIGNOFF_DIR)/trombone_rcu.bumps.toml: flow/trombone_rcu/bumps.tcl $(BUMP_TABLE) flow/trombone_rcu/outline.mk
	tclsh flow/trombone_rcu/bumps.tcl $(BUMP_TABLE) $(TOP_DIE) $@

CHECK_LEFS_trombone_rcu = $(call macro_lefs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane.lef
CHECK_LIBS_trombone_rcu = $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_slow.lib

# Sign-off's early run on the synthesized netlist, for a top not yet placed
early-synth-trombone_rcu: synth-trombone_rcu
	signoff run $(SIGNOFF_DIR)/trombone_rcu.toml --early $(TOP)/synth/trombone_rcu.v --out $(SIGNOFF_OUT)/trombone_rcu.early

# ---------------------------------------------------------------------------
# Hand-off views of both levels, from each level's final routed database
# Each level gets its GDS, abstract, netlist, Liberty and SPEF at SS, TT and
# FF (slow, typical, fast) and an SDC for each mode under build/views/LEVEL.
# The lane's abstract and Liberty are copies of the views that the top was
# built with. The top's are written in the same way, one corner a session,
# with the lanes timed by their own views.

VIEWS ?= build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift bist
VIEW_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CELL_LIBS_slow = $(SS_LIBS)
VIEW_CELL_LIBS_typical = $(TT_LIBS)
VIEW_CELL_LIBS_fast = $(FF_LIBS)
VIEW_MACROS_rcu_lane = $(LANE_MACROS)
VIEW_MACROS_trombone_rcu = $(TOP_MACROS)
# Layout folder of each level, whose final database and GDS are handed off
VIEW_FLOW_rcu_lane ?= $(BUILD)/rcu_lane
VIEW_FLOW_trombone_rcu ?= $(BUILD)/trombone_rcu
view_db = $(VIEW_FLOW_$(1))/results/asap7/$(1)/base/6_final.odb
view_spef = $(VIEWS)/$(1)/$(1)_$(2).spef
view_work = $(VIEWS)/work/$(1)

# Liberty of a level at a corner, with the lanes' own view at the top
# $(1) level, $(2) corner
view_libs = $(VIEW_CELL_LIBS_$(2)) $(call macro_libs,$(VIEW_MACROS_$(1))) \
	$(if $(filter trombone_rcu,$(1)),$(LANE_VIEWS)/rcu_lane_$(2).lib)
view_block_libs = $(if $(filter trombone_rcu,$(1)),$(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/rcu_lane_$(corner).lib))

.PHONY: views views-handoff-rcu_lane views-handoff-trombone_rcu

# The top is made once the lane's views exist, in a make of its own as for
# the top target, since its synthesis lists the lane's views when it starts.
views: views-rcu_lane
	@test "$(LANE_VIEW_STAGE)" = 6_final || { echo "views: the lane's views come from $(LANE_VIEW_STAGE), not from the routed lane"; exit 1; }
	@$(MAKE) --no-print-directory final-trombone_rcu
	@$(MAKE) --no-print-directory views-handoff-rcu_lane views-handoff-trombone_rcu

# Netlist and the SPEF of every corner
# $(1) level
define view_netlist
	@mkdir -p $(VIEWS)/$(1) $(call view_work,$(1))
	@$(stage) "netlist and parasitics of $(1)" $(call view_work,$(1))/stamps/netlist $(call view_work,$(1))/logs/netlist.log \
	  $(call view_db,$(1)) $(VIEW_RCX_RULES) flow/write_netlist.tcl -- \
	  env VIEW_DB=$(call view_db,$(1)) VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v \
	  VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(1),$(corner)))" \
	  $(pnr_command) flow/write_netlist.tcl
endef

# SDC of one mode, read on the routed layout at every corner
# $(1) level, $(2) mode
define view_sdc
	@$(stage) "$(2) constraints of $(1)" $(call view_work,$(1))/stamps/sdc_$(2) $(call view_work,$(1))/logs/sdc_$(2).log \
	  $(call view_db,$(1)) $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(1),$(corner))) \
	  constraints/$(1).sdc flow/write_mode_sdc.tcl $(call view_block_libs,$(1)) -- \
	  env VIEW_DB=$(call view_db,$(1)) VIEW_SDC=constraints/$(1).sdc VIEW_MODE=$(2) VIEW_MODE_SDC=$(VIEWS)/$(1)/$(1)_$(2).sdc \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_SPEF_$(corner)=$(call view_spef,$(1),$(corner)) \
	    VIEW_LIBS_$(corner)="$(call view_libs,$(1),$(corner))") \
	  $(pnr_command) flow/write_mode_sdc.tcl
endef

# The top's abstract and Liberty at one corner, from constraints without
# drivers
# $(1) corner
define top_view
	@$(stage) "top view $(1)" $(call view_work,trombone_rcu)/stamps/view_$(1) $(call view_work,trombone_rcu)/logs/view_$(1).log \
	  $(call view_db,trombone_rcu) $(call view_spef,trombone_rcu,$(1)) $(call view_work,trombone_rcu)/abstract.sdc \
	  $(LANE_VIEWS)/rcu_lane_$(1).lib flow/write_abstract.tcl -- \
	  env VIEW_DB=$(call view_db,trombone_rcu) VIEW_SDC=$(call view_work,trombone_rcu)/abstract.sdc \
	  VIEW_PROPAGATED=1 VIEW_SPEF=$(call view_spef,trombone_rcu,$(1)) \
	  VIEW_LIB=$(VIEWS)/trombone_rcu/trombone_rcu_$(1).lib VIEW_LEF=$(VIEWS)/trombone_rcu/trombone_rcu.lef \
	  VIEW_LIBS="$(call view_libs,trombone_rcu,$(1))" \
	  $(pnr_command) flow/write_abstract.tcl
endef

# GDS as the final stage streamed it, then a look at every view
# $(1) level
define view_finish
	@cp $(VIEW_FLOW_$(1))/final/$(1).gds $(VIEWS)/$(1)/$(1).gds
	@python3 flow/check_views.py --level $(1) --folder $(VIEWS)/$(1) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)
endef

# These two write from the routed databases as they stand, without the
# layout stages in front: use make views to build everything.
views-handoff-rcu_lane:
	$(call view_netlist,rcu_lane)
	@for corner in $(VIEW_CORNERS); do cp $(LANE_VIEWS)/rcu_lane_$$corner.lib $(VIEWS)/rcu_lane/ || exit 1; done
	@cp $(LANE_VIEWS)/rcu_lane.lef $(VIEWS)/rcu_lane/
	$(call view_sdc,rcu_lane,func)
	$(call view_sdc,rcu_lane,shift)
	$(call view_sdc,rcu_lane,bist)
	$(call view_finish,rcu_lane)

views-handoff-trombone_rcu:
	$(call view_netlist,trombone_rcu)
	@grep -v -E "^[[:space:]]*set_driving_cell" constraints/trombone_rcu.sdc > $(call view_work,trombone_rcu)/abstract.sdc
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)
	$(call view_sdc,trombone_rcu,func)
	$(call view_sdc,trombone_rcu,shift)
	$(call view_sdc,trombone_rcu,bist)
	$(call view_finish,trombone_rcu)

# The views check fails on a set of views with a missing GDS, a missing
# pin, a fast corner slower than the typical one, a net missing from the
# SPEF and an unknown port in the SDC
.PHONY: check-views-bad
VIEWS_BAD := tests/cases/views_bad
check-views-bad:
	@mkdir -p $(BUILD)/tests
	@if python3 flow/check_views.py --level tiny --folder $(VIEWS_BAD) --corners slow typical fast --modes func \
	  > $(BUILD)/tests/views_bad.log 2>&1; then \
	  echo "views check: passed bad views"; exit 1; fi
	@for expected in "no tiny.gds" "tiny.lef lacks pin y" "tiny_fast.lib has a clock to output" \
	  "tiny_slow.spef lacks net n1" "tiny_func.sdc names port b"; do \
	  grep -q "views: FAIL, $$expected" $(BUILD)/tests/views_bad.log \
	    || { cat $(BUILD)/tests/views_bad.log; echo "views check: missed '$$expected' on the bad views"; exit 1; }; \
	done
	@echo "views check: the bad views fail as expected"

# ---------------------------------------------------------------------------
# Cell count by class of each level at placement, after the clock tree and
# routed

CLASS_STAGES := 3_place 4_cts 6_final

.PHONY: cell-classes
cell-classes:
	@for level in rcu_lane trombone_rcu; do \
	  mkdir -p $(BUILD)/$$level/reports; \
	  for stage in $(CLASS_STAGES); do \
	    env CLASSES_DB=$(BUILD)/$$level/results/asap7/$$level/base/$$stage.odb \
	      $(pnr_command) flow/cell_classes.tcl > $(BUILD)/$$level/reports/cell_classes_$$stage.txt 2>&1 \
	      || { tail -5 $(BUILD)/$$level/reports/cell_classes_$$stage.txt; echo "cell classes: FAIL on $$level at $$stage"; exit 1; }; \
	    grep "^cell classes: unclassified" $(BUILD)/$$level/reports/cell_classes_$$stage.txt; \
	  done; \
	  echo "cell classes of $$level (fill, decap, macros and blocks are not in the total)"; \
	  printf "%-20s %10s %10s %10s\n" class $(CLASS_STAGES); \
	  awk -F'\t' '$$1 == "class" { if (!($$2 in row)) order[++rows] = $$2; row[$$2] = row[$$2] sprintf(" %10s", $$3) } \
	    END { for (i = 1; i <= rows; i++) printf "%-20s%s\n", order[i], row[order[i]] }' \
	    $(foreach stage,$(CLASS_STAGES),$(BUILD)/$$level/reports/cell_classes_$(stage).txt); \
	done

# Hold buffers of the routed top by the endpoint that each serves, with the
# hold slack of every served endpoint with and without them, and the top's
# repair buffers, taps and global-route overflow by place and kind
CENSUS_STAGE ?= 6_final
CENSUS_OUT := $(TOP)/reports/census
CENSUS_RESULTS := $(TOP_RESULTS)
CENSUS_REPORTS := $(TOP)/reports/asap7/trombone_rcu/base

.PHONY: hold-census layout-census
hold-census:
	@mkdir -p $(CENSUS_OUT)
	@for mode in func shift; do \
	  env SIGNOFF_MODE=$$mode HOLD_DB=$(CENSUS_RESULTS)/$(CENSUS_STAGE).odb HOLD_MARGIN=15 \
	    HOLD_SLOW_LIBS="$(SS_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_slow.lib" \
	    HOLD_FAST_LIBS="$(FF_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_fast.lib" \
	    HOLD_SDC=constraints/trombone_rcu.sdc HOLD_RC=$(PLATFORM_DIR)/setRC.tcl \
	    HOLD_ENDPOINTS=$(CENSUS_OUT)/hold_endpoints_$$mode.tsv \
	    $(pnr_command) flow/hold_census.tcl > $(CENSUS_OUT)/hold_$$mode.log 2>&1 \
	    || { tail -5 $(CENSUS_OUT)/hold_$$mode.log; echo "hold census: FAIL in mode $$mode"; exit 1; }; \
	  grep -E "^(census|need|pairs|hold census)" $(CENSUS_OUT)/hold_$$mode.log; \
	done

layout-census:
	@mkdir -p $(CENSUS_OUT)
	@env CENSUS_DB=$(CENSUS_RESULTS)/$(CENSUS_STAGE).odb \
	  CENSUS_CONGESTION="$(CENSUS_REPORTS)/congestion.rpt $(CENSUS_REPORTS)/congestion_post_recover_power.rpt" \
	  CENSUS_GRT_LOG=$(TOP)/logs/asap7/trombone_rcu/base/5_1_grt.log CENSUS_LONG_WIRE=40 \
	  $(pnr_command) flow/layout_census.tcl > $(CENSUS_OUT)/layout.log 2>&1 \
	  || { tail -5 $(CENSUS_OUT)/layout.log; echo "layout census: FAIL"; exit 1; }
	@grep -v -E "^\[(INFO|WARNING)|^read |^generated-by" $(CENSUS_OUT)/layout.log

# ---------------------------------------------------------------------------
# The project's own checks of the final layout, beside sign-off's

include checks/netlist/netlist.mk
include checks/timing/timing.mk

# ---------------------------------------------------------------------------
# Testbench runs beside sign-off's: SRAM faults, the full directory on a bad
# gather and the lane monitor

include tb/bench.mk

# ---------------------------------------------------------------------------
# Sign-off of every level, lane first, then the project's own checks
# Each level is rebuilt to GDS from the committed sources, and sign-off runs
# whole on it. The top's layout is built while the lane's sign-off runs, and
# the hand-off views and the own checks run beside the top's sign-off, each
# check beside its bad input. The drop check loads each instance with the
# power that sign-off writes, so it runs after both levels' sign-off. Every
# step runs even after a failure, and the target fails if any did.
# SIGNOFF_RECORD=--record renews runs/signoff.csv, and SIGNOFF_RELEASE=--release
# applies the release bars.

SIGNOFF_JOBS ?= 7
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
OWN_CHECKS := check-flat-timing check-clock-insertion check-slvt-share check-bist-faults check-idle-gates \
	check-scan-shift check-bist-netlist check-four-state check-power
OWN_BAD_INPUTS := check-bist-faults-bad check-directory-bad check-round-up-bad check-idle-bad check-floorplan-bad check-views-bad check-flat-timing-bad check-clock-insertion-bad check-slvt-share-bad \
	check-scan-shift-bad check-bist-netlist-bad check-four-state-bad check-power-bad check-ir-drop-bad
signoff_level = signoff run $(SIGNOFF_DIR)/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(SIGNOFF_LOGS)/$(1).log 2>&1

.PHONY: signoff
signoff: $(SIGNOFF_DIR)/trombone_rcu.bumps.toml
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	$(MAKE) --no-print-directory views-rcu_lane || failed="$$failed rcu_lane-layout"; \
	echo "signoff: rcu_lane, log in $(SIGNOFF_LOGS)/rcu_lane.log"; \
	( $(call signoff_level,rcu_lane) ) & lane_run=$$!; \
	$(MAKE) --no-print-directory final-trombone_rcu || failed="$$failed trombone_rcu-layout"; \
	wait $$lane_run || failed="$$failed rcu_lane-signoff"; \
	cat $(SIGNOFF_LOGS)/rcu_lane.log; \
	echo "signoff: trombone_rcu, log in $(SIGNOFF_LOGS)/trombone_rcu.log"; \
	( $(call signoff_level,trombone_rcu) ) & top_run=$$!; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	for check in $(OWN_CHECKS) $(OWN_BAD_INPUTS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$top_run || failed="$$failed trombone_rcu-signoff"; \
	cat $(SIGNOFF_LOGS)/trombone_rcu.log; \
	echo "signoff: check-ir-drop"; \
	$(MAKE) --no-print-directory check-ir-drop || failed="$$failed check-ir-drop"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# ---------------------------------------------------------------------------
# The floorplan check fails on a bad layout

.PHONY: check-floorplan-bad
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)/tests
	@if env CHECK_LEVEL=rcu_lane CHECK_DEF=$(FLOORPLAN_BAD)/rcu_lane.def CHECK_LEGALIZED=1 \
	  CHECK_LEFS="$(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	  FLOW_MACRO_ROWS_HALO_X=1.08 FLOW_MACRO_ROWS_HALO_Y=1.08 FLOW_MAX_ROUTING_LAYER=M7 \
	  FLOW_SCAN_CHAINS=2 FLOW_SCAN_EXCLUDE='*stage1_q*' \
	  openroad -no_init -exit flow/check_floorplan.tcl > $(BUILD)/tests/floorplan_bad.log 2>&1; then \
	  echo "floorplan check: passed a bad layout"; exit 1; fi
	@grep "check: FAIL" $(BUILD)/tests/floorplan_bad.log
	@for expected in "aspect" "not R0 or MY" "west edge" "routes to M7" "no supply net" "not a scan flop" "short of scan_out"; do \
	  grep -q "check: FAIL.*$$expected" $(BUILD)/tests/floorplan_bad.log \
	    || { echo "floorplan check: missed '$$expected' on the bad layout"; exit 1; }; \
	done
	@echo "floorplan check: the bad layout fails as expected"

# ---------------------------------------------------------------------------
# Continuous integration
# The lane goes through global placement, and its views from there time the
# top's synthesis. Each step prints its time, and the first failure stops the
# run.

CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 8
CI_OUT := build/ci
CI_MAKE = $(MAKE) --no-print-directory PLACED_STAGE=3_3_place_gp LANE_VIEW_STAGE=3_3_place_gp SIGNOFF_OUT=$(CI_OUT)

# $(1) step, $(2) command
ci_step = echo "ci: $(1)"; start=$$(date +%s); \
	$(2) || { echo "ci: FAIL in $(1) after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"

ci: tools-check
	@$(call ci_step,sources of trombone_rcu,signoff run $(SIGNOFF_DIR)/trombone_rcu.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/trombone_rcu)
	@$(call ci_step,sources of rcu_lane,signoff run $(SIGNOFF_DIR)/rcu_lane.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/rcu_lane)
	@$(call ci_step,rcu_lane through global placement with its checks,$(CI_MAKE) check-rcu_lane)
	@$(call ci_step,equivalence of the placed rcu_lane with the RTL,$(CI_MAKE) equivalence-rcu_lane)
	@$(call ci_step,the equivalence check on a read past an array's end,$(CI_MAKE) check-equivalence-bad)
	@$(call ci_step,early sign-off of the placed rcu_lane,$(CI_MAKE) early-rcu_lane)
	@$(call ci_step,rcu_lane views for the top,$(CI_MAKE) views-rcu_lane)
	@$(call ci_step,early sign-off of the synthesized trombone_rcu,$(CI_MAKE) early-synth-trombone_rcu)
	@$(call ci_step,the floorplan check on a bad layout,$(CI_MAKE) check-floorplan-bad)
	@$(call ci_step,memory BIST with a stuck bit in each SRAM,$(CI_MAKE) check-bist-faults)
	@$(call ci_step,the BIST fault check on its bad inputs,$(CI_MAKE) check-bist-faults-bad)
	@$(call ci_step,the full directory on a bad gather,$(CI_MAKE) check-directory-bad)
	@$(call ci_step,the round-up to the step on a descent that saturates first,$(CI_MAKE) check-round-up-bad)
	@$(call ci_step,every run with the idle check on every clock gate,$(CI_MAKE) check-idle-gates)
	@$(call ci_step,the idle check on enables left on,$(CI_MAKE) check-idle-bad)
	@$(call ci_step,the views check on bad views,$(CI_MAKE) check-views-bad)
	@echo "ci: PASS"

# Layout pictures of the routed top and lane, committed under doc/images
# The top is drawn twice, as its placement and as its supply grid.
.PHONY: picture
picture: $(SIGNOFF_DIR)/trombone_rcu.bumps.toml
	@test -f $(TOP)/final/trombone_rcu.def || { echo "picture: no routed top, run make final-trombone_rcu"; exit 1; }
	@test -f $(LANE)/final/rcu_lane.def || { echo "picture: no routed lane, run make final-rcu_lane"; exit 1; }
	python3 flow/picture.py --def $(TOP)/final/trombone_rcu.def \
	  --lef $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE)/views/rcu_lane.lef \
	  --macros $(TOP_MACROS) --blocks rcu_lane --resolution 0.479 \
	  --placement doc/images/trombone_rcu_routed.png --supply doc/images/trombone_rcu_supply.png \
	  --sources $(SIGNOFF_DIR)/trombone_rcu.bumps.toml
	python3 flow/picture.py --def $(LANE)/final/rcu_lane.def \
	  --lef $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS)) \
	  --macros $(LANE_MACROS) --resolution 0.25 --placement doc/images/rcu_lane_routed.png

clean-flow:
	rm -rf $(BUILD)/rcu_lane $(BUILD)/trombone_rcu $(BUILD)/tests $(CI_OUT)

.PHONY: FORCE
FORCE:

# Power under three workloads and the static drop, on the final layout
include checks/power/power.mk

