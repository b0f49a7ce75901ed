# Flat timing, clock insertion and SLVT share of the hierarchy

TIMING_OUT ?= build/checks/timing
TIMING_SCRIPTS := checks/timing

# Targets of the specification
CLOCK_INSERTION_LIMIT_PS := 595
CLOCK_SKEW_LIMIT_PS := 100
SLVT_SHARE_LIMIT_PCT := 35

# Layout of both levels
# FLAT_STAGE=placed takes the placed DEFs, whose wires are then estimated.
FLAT_STAGE ?= final
FLAT_TOP_NAME := trombone_rcu
FLAT_LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_TOP_NETLIST ?= $(BUILD)/trombone_rcu/$(FLAT_STAGE)/trombone_rcu.v
FLAT_LANE_NETLIST ?= $(BUILD)/rcu_lane/$(FLAT_STAGE)/rcu_lane.v
FLAT_TOP_DEF ?= $(BUILD)/trombone_rcu/$(FLAT_STAGE)/trombone_rcu.def
FLAT_LANE_DEF ?= $(BUILD)/rcu_lane/$(FLAT_STAGE)/rcu_lane.def
FLAT_TOP_SPEF ?= $(if $(filter placed,$(FLAT_STAGE)),,$(BUILD)/trombone_rcu/$(FLAT_STAGE)/trombone_rcu.spef)
FLAT_LANE_SPEF ?= $(if $(filter placed,$(FLAT_STAGE)),,$(BUILD)/rcu_lane/$(FLAT_STAGE)/rcu_lane.spef)
FLAT_LANE_LEF ?= $(BUILD)/rcu_lane/views/rcu_lane.lef
FLAT_SDC ?= constraints/trombone_rcu.sdc
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_SRAM_LIBS = $(call macro_libs,$(LANE_MACROS) $(TOP_MACROS))

# Estimated wires stand in for the SPEF when none is given
ESTIMATE_OUT = $(TIMING_OUT)/estimate
flat_estimated = $(if $(strip $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)),0,1)
flat_netlist = $(if $(filter 1,$(flat_estimated)),$(ESTIMATE_OUT)/$(1).v,$(2))
flat_spef = $(if $(filter 1,$(flat_estimated)),$(ESTIMATE_OUT)/$(1).spef,$(2))

# $(1) level, $(2) DEF, $(3) extra LEFs
define estimate_level
	@$(stage) "estimated wires of $(1)" $(ESTIMATE_OUT)/$(1).stamp $(ESTIMATE_OUT)/$(1).log \
	  $(2) $(3) $(TIMING_SCRIPTS)/estimate.tcl -- \
	  env ESTIMATE_LEFS="$(CELL_LEFS) $(3)" ESTIMATE_LIBS="$(SS_LIBS) $(FLAT_SRAM_LIBS)" \
	  ESTIMATE_DEF=$(2) ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl \
	  ESTIMATE_SPEF=$(ESTIMATE_OUT)/$(1).spef ESTIMATE_NETLIST=$(ESTIMATE_OUT)/$(1).v \
	  $(pnr_command) $(TIMING_SCRIPTS)/estimate.tcl
endef

# Estimate both levels, or check that both SPEF files are given
.PHONY: flat-parasitics
flat-parasitics:
	@if [ -n "$(strip $(FLAT_TOP_SPEF))" ] && [ -n "$(strip $(FLAT_LANE_SPEF))" ]; then \
	  echo "flat parasitics: SPEF of both levels named"; \
	elif [ -n "$(strip $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF))" ]; then \
	  echo "flat parasitics: FAIL, give the SPEF of both levels or of neither"; exit 1; \
	else \
	  echo "flat parasitics: no SPEF given, so the wires are ESTIMATED from the placed DEFs"; \
	fi
ifeq ($(flat_estimated),1)
	$(call estimate_level,rcu_lane,$(FLAT_LANE_DEF),$(call macro_lefs,$(LANE_MACROS)))
	$(call estimate_level,trombone_rcu,$(FLAT_TOP_DEF),$(call macro_lefs,$(TOP_MACROS)) $(FLAT_LANE_LEF))
endif

# Cell Liberty of each corner
# The SRAMs have a typical view only, which every corner reads.
FLAT_CELL_LIBS_slow = $(SS_LIBS)
FLAT_CELL_LIBS_typical = $(TT_LIBS)
FLAT_CELL_LIBS_fast = $(FF_LIBS)
flat_cell_libs = $(or $(strip $(FLAT_CELL_LIBS_$(1))),$(error flat timing: no cell Liberty for the corner '$(1)'))

# One session of the flat view in a mode at a corner
# $(1) script, $(2) mode, $(3) corner, $(4) reports folder
flat_session = env SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(4) \
	FLAT_LIBS="$(call flat_cell_libs,$(3)) $(FLAT_SRAM_LIBS)" \
	FLAT_TOP_NAME=$(FLAT_TOP_NAME) FLAT_LANE_INSTANCES="$(FLAT_LANE_INSTANCES)" \
	FLAT_TOP_NETLIST=$(call flat_netlist,trombone_rcu,$(FLAT_TOP_NETLIST)) \
	FLAT_LANE_NETLIST=$(call flat_netlist,rcu_lane,$(FLAT_LANE_NETLIST)) \
	FLAT_TOP_SPEF=$(call flat_spef,trombone_rcu,$(FLAT_TOP_SPEF)) \
	FLAT_LANE_SPEF=$(call flat_spef,rcu_lane,$(FLAT_LANE_SPEF)) \
	FLAT_ESTIMATED=$(flat_estimated) FLAT_SDC=$(FLAT_SDC) \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	CLOCK_LIMIT_CORNER=$(CLOCK_LIMIT_CORNER) \
	$(pnr_command) $(1)

# $(1) mode, $(2) corner
define flat_timing_session
	echo "flat timing: session $(1) at $(2)"; \
	log=$(TIMING_OUT)/flat/$(1)_$(2).log; \
	$(call flat_session,$(TIMING_SCRIPTS)/flat_timing.tcl,$(1),$(2),$(TIMING_OUT)/flat/$(1)_$(2)) > $$log 2>&1 || status=1; \
	grep "^flat timing:" $$log || tail -20 $$log;
endef

# Setup and hold of the flat hierarchy in every mode at both corners
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TIMING_OUT)/flat/$(mode)_$(corner).log))
.PHONY: check-flat-timing
check-flat-timing: flat-parasitics
	@mkdir -p $(TIMING_OUT)/flat
	@rm -f $(FLAT_LOGS)
	@start=$$(date +%s); status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_session,$(mode),$(corner)))) \
	tclsh $(TIMING_SCRIPTS)/flat_summary.tcl $(FLAT_LOGS) || status=1; \
	echo "flat timing: $(words $(FLAT_LOGS)) sessions in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi

# Insertion delay and skew of clk_core over both levels in functional mode
# The limits hold at the slow corner only. The other corners are measured for
# the integration notes and fail only where they cannot be measured.
CLOCK_LIMIT_CORNER := slow
CLOCK_CORNERS ?= slow typical fast
CLOCK_LOGS = $(foreach corner,$(CLOCK_CORNERS),$(TIMING_OUT)/clock/insertion_$(corner).log)

# $(1) corner
define clock_insertion_session
	echo "clock insertion: session func at $(1)"; \
	log=$(TIMING_OUT)/clock/insertion_$(1).log; \
	$(call flat_session,$(TIMING_SCRIPTS)/clock_insertion.tcl,func,$(1),$(TIMING_OUT)/clock/$(1)) > $$log 2>&1 || status=1; \
	grep "^clock insertion:" $$log || tail -20 $$log;
endef

.PHONY: check-clock-insertion
check-clock-insertion: flat-parasitics
	@test -n "$(filter $(CLOCK_LIMIT_CORNER),$(CLOCK_CORNERS))" || \
	  { echo "clock insertion: FAIL, CLOCK_CORNERS must hold $(CLOCK_LIMIT_CORNER), where the limits are judged"; exit 1; }
	@mkdir -p $(TIMING_OUT)/clock
	@rm -f $(CLOCK_LOGS)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_insertion_session,$(corner))) \
	echo "clock insertion: summary"; \
	for log in $(CLOCK_LOGS); do \
	  grep "^clock insertion: corner " $$log || { echo "clock insertion: FAIL, no figures in $$log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock insertion: FAIL"; exit 1; fi

# Share of SLVT cells over the top and its four lanes
SLVT_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
SLVT_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
slvt_session = env SLVT_TOP_NAME=$(FLAT_TOP_NAME) SLVT_LANE_INSTANCES="$(FLAT_LANE_INSTANCES)" \
	SLVT_LEFS="$(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS) $(TOP_MACROS))" \
	SLVT_TOP_NETLIST=$(SLVT_TOP_NETLIST) SLVT_LANE_NETLIST=$(SLVT_LANE_NETLIST) \
	SLVT_SHARE_LIMIT_PCT=$(SLVT_SHARE_LIMIT_PCT) $(pnr_command) $(TIMING_SCRIPTS)/slvt_share.tcl

.PHONY: check-slvt-share
check-slvt-share:
	@mkdir -p $(TIMING_OUT)/slvt
	@$(slvt_session) > $(TIMING_OUT)/slvt/share.log 2>&1; status=$$?; \
	grep "^slvt share:" $(TIMING_OUT)/slvt/share.log || tail -20 $(TIMING_OUT)/slvt/share.log; \
	if [ $$status -ne 0 ]; then echo "slvt share: FAIL"; exit 1; fi

# ---------------------------------------------------------------------------
# Each check fails on a small hierarchy whose lane clock net is far too slow
# and whose cells are mostly SLVT

TIMING_BAD := tests/cases/timing_bad
TIMING_BAD_TARGETS := check-flat-timing-bad check-clock-insertion-bad check-slvt-share-bad
.PHONY: $(TIMING_BAD_TARGETS)
$(TIMING_BAD_TARGETS): FLAT_TOP_NAME := bad_top
$(TIMING_BAD_TARGETS): FLAT_LANE_INSTANCES := u_lane0 u_lane1
$(TIMING_BAD_TARGETS): FLAT_TOP_NETLIST := $(TIMING_BAD)/bad_top.v
$(TIMING_BAD_TARGETS): FLAT_LANE_NETLIST := $(TIMING_BAD)/bad_lane.v
$(TIMING_BAD_TARGETS): FLAT_TOP_SPEF := $(TIMING_BAD)/bad_top.spef
$(TIMING_BAD_TARGETS): FLAT_LANE_SPEF := $(TIMING_BAD)/bad_lane.spef
$(TIMING_BAD_TARGETS): FLAT_SDC := $(TIMING_BAD)/bad_top.sdc
$(TIMING_BAD_TARGETS): SLVT_TOP_NETLIST := $(TIMING_BAD)/bad_top.v
$(TIMING_BAD_TARGETS): SLVT_LANE_NETLIST := $(TIMING_BAD)/bad_lane.v

# $(1) check name, $(2) log, $(3) expected failures
define expect_failure
	@grep "^$(1):" $(2) || tail -20 $(2)
	@for expected in $(3); do \
	  grep -q "^$(1): FAIL.*$$expected" $(2) || { echo "$(1): missed '$$expected' on the bad case"; exit 1; }; \
	done
	@echo "$(1): the bad case fails as expected"
endef

check-flat-timing-bad:
	@mkdir -p $(TIMING_OUT)/bad
	@if $(call flat_session,$(TIMING_SCRIPTS)/flat_timing.tcl,func,slow,$(TIMING_OUT)/bad/flat) \
	  > $(TIMING_OUT)/bad/flat.log 2>&1; then \
	  echo "flat timing: passed the bad case"; exit 1; fi
	@if tclsh $(TIMING_SCRIPTS)/flat_summary.tcl $(TIMING_OUT)/bad/flat.log >> $(TIMING_OUT)/bad/flat.log; then \
	  echo "flat timing: the summary passed the bad case"; exit 1; fi
	$(call expect_failure,flat timing,$(TIMING_OUT)/bad/flat.log,"setup slack -" "hold slack -" "0 of 1 sessions passed")

check-clock-insertion-bad:
	@mkdir -p $(TIMING_OUT)/bad
	@if $(call flat_session,$(TIMING_SCRIPTS)/clock_insertion.tcl,func,slow,$(TIMING_OUT)/bad/clock) \
	  > $(TIMING_OUT)/bad/clock.log 2>&1; then \
	  echo "clock insertion: passed the bad case"; exit 1; fi
	$(call expect_failure,clock insertion,$(TIMING_OUT)/bad/clock.log,"over $(CLOCK_INSERTION_LIMIT_PS) ps" "skew .* over $(CLOCK_SKEW_LIMIT_PS) ps")

check-slvt-share-bad:
	@mkdir -p $(TIMING_OUT)/bad
	@if $(slvt_session) > $(TIMING_OUT)/bad/slvt.log 2>&1; then \
	  echo "slvt share: passed the bad case"; exit 1; fi
	$(call expect_failure,slvt share,$(TIMING_OUT)/bad/slvt.log,"over the $(SLVT_SHARE_LIMIT_PCT)% limit")
