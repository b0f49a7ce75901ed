# ECO 1 on release 1.3's routed top: synthesis of the patched copy and the ECO stage

ECO_SYNTH := $(ECO_OUT)/synth
ECO_TOP_SOURCES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-synth eco-cones

# Synthesize the patched copy with the release's script and settings
eco-synth: eco-sources
	@$(stage) "synthesis of the patched top" $(ECO_OUT)/stamps/synth $(ECO_OUT)/logs/synth.log \
	  $(ECO_TOP_SOURCES) constraints/trombone_rcu.sdc tools/synth.tcl $(LANE_VIEW_FILES) -- \
	  $(call synth_command,trombone_rcu,$(ECO_TOP_SOURCES),rcu_lane,$(call macro_libs,$(TOP_MACROS)) $(filter %_slow.lib,$(LANE_VIEW_FILES)),$(ECO_SYNTH))
	@$(call synth_summary,$(ECO_OUT)/logs/synth.log)

# The ECO stage on release 1.3's final top database
# The new cones come from the patched synthesis, for the registers whose
# next state differs from the release's (ECO_REGISTERS). The result is the
# ECO build's 5_route.odb, from which the release's final stage goes on in a
# work folder of its own.
ECO_TOP := $(BUILD)/$(ECO_NAME)
ECO_RESULTS := $(ECO_TOP)/results/asap7/trombone_rcu/base
ECO_REGISTERS := u_config.pin_pending_q$$_SDFFE_PP0P_

# The stream's ready register changes in its hold term only, which the
# ECO stage mends in place
ECO_HOLD_SETTINGS := ECO_HOLD_REGISTER='u_ingress.ready_q$$_SDFF_PP1_' ECO_HOLD_SOURCE='u_config.pin_pending_q$$_SDFFE_PP0P_' \
	ECO_HOLD_PIN='u_config.pin_q$$_DFF_P_' ECO_HOLD_PIN_PREV='u_config.pin_prev_q$$_DFF_P_'
ECO_WINDOW_X ?= 6
ECO_WINDOW_Y ?= 1.2

.PHONY: eco-layout eco-final

$(ECO_OUT)/cone.tsv: eco/cone.py $(ECO_OUT)/stamps/synth eco/layout.mk
	python3 eco/cone.py --netlist $(ECO_SYNTH)/trombone_rcu.v --top trombone_rcu \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@

eco-layout: eco-synth $(ECO_OUT)/cone.tsv
	@mkdir -p $(ECO_RESULTS) $(ECO_TOP)/reports $(ECO_TOP)/logs
	@$(stage) "functional ECO on the routed top" $(ECO_TOP)/stamps/eco $(ECO_TOP)/logs/eco.log \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_OUT)/cone.tsv eco/functional_eco.tcl -- \
	  env ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_CONE=$(ECO_OUT)/cone.tsv \
	  ECO_SLOW_LIBS="$(SS_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_slow.lib" \
	  ECO_FAST_LIBS="$(FF_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_fast.lib" \
	  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_SPEF=$(ECO_TOP)/reports/eco.spef \
	  ECO_WINDOW_X=$(ECO_WINDOW_X) ECO_WINDOW_Y=$(ECO_WINDOW_Y) $(ECO_HOLD_SETTINGS) \
	  ECO_DRC_REPORT=$(ECO_TOP)/reports/eco_drc.rpt ECO_SUMMARY=$(ECO_TOP)/reports/eco_summary.tsv \
	  ECO_FILL_CELLS="$(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))" \
	  ECO_DB_OUT=$(ECO_RESULTS)/5_route.odb ECO_SDC_OUT=$(ECO_RESULTS)/5_route.sdc \
	  $(pnr_command) eco/functional_eco.tcl
	@grep -E "^eco:" $(ECO_TOP)/logs/eco.log

# The release's final stage on the changed database, with its GDS
eco-final: eco-layout
	@$(stage) "final $(ECO_NAME)" $(ECO_TOP)/stamps/final $(ECO_TOP)/logs/final.log \
	  $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(LANE)/final/rcu_lane.gds -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL_trombone_rcu) \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" DESIGN_CONFIG=$(CURDIR)/flow/trombone_rcu/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(ECO_TOP)/final && for ext in def v sdc spef gds; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$ext $(ECO_TOP)/final/trombone_rcu.$$ext || \
	  cp $(ECO_RESULTS)/6_final.$$ext $(ECO_TOP)/final/trombone_rcu.$$ext || exit 1; \
	done && echo "final $(ECO_NAME): views in $(ECO_TOP)/final"

# Registers whose next state the patch changes, by name
# The two synthesized netlists are simulated from the same random states,
# inputs and block outputs, and every register, clock gate and block input
# and every output port is compared. Only the registers that the ECO mends
# may differ.
ECO_CHANGED := $(ECO_REGISTERS) u_ingress.ready_q$$_SDFF_PP1_
ECO_COMPARE_LIBS = $(SS_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/rcu_lane_slow.lib

.PHONY: eco-registers check-eco-registers-bad
eco-registers: eco-synth
	python3 eco/changed_registers.py --top trombone_rcu --liberty $(ECO_COMPARE_LIBS) \
	  --before $(TOP)/synth/trombone_rcu.v --after $(ECO_SYNTH)/trombone_rcu.v \
	  --expect $(foreach register,$(ECO_CHANGED),'$(register)')

# The comparison must fail when it is given the release's netlist twice
check-eco-registers-bad:
	@if python3 eco/changed_registers.py --top trombone_rcu --liberty $(ECO_COMPARE_LIBS) \
	  --before $(TOP)/synth/trombone_rcu.v --after $(TOP)/synth/trombone_rcu.v \
	  --expect $(foreach register,$(ECO_CHANGED),'$(register)') > $(ECO_OUT)/registers_bad.log 2>&1; then \
	  echo "changed registers: passed the release's netlist against itself"; exit 1; fi
	@grep -q "changed registers: FAIL, expected .*, found none" $(ECO_OUT)/registers_bad.log \
	  || { cat $(ECO_OUT)/registers_bad.log; echo "changed registers: the bad case failed for another reason"; exit 1; }
	@echo "changed registers: the release's netlist against itself fails as expected"
