# Power and IR-drop checks

include tools/power.mk

POWER_BUILD ?= build/checks/power
POWER_THREADS ?= 4
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_CELL_MODELS := $(POWER_PLATFORM)/verilog/stdcell

# Layout of both levels
# POWER_STAGE=placed reads the placed views, whose wires are estimated from
# the placement when no SPEF is given.
POWER_STAGE ?= final
POWER_LANE_DIR = $(BUILD)/rcu_lane/$(POWER_STAGE)
POWER_TOP_DIR = $(BUILD)/trombone_rcu/$(POWER_STAGE)
POWER_LANE_NETLIST ?= $(POWER_LANE_DIR)/rcu_lane.v
POWER_LANE_DEF ?= $(POWER_LANE_DIR)/rcu_lane.def
POWER_TOP_NETLIST ?= $(POWER_TOP_DIR)/trombone_rcu.v
POWER_TOP_DEF ?= $(POWER_TOP_DIR)/trombone_rcu.def
ifeq ($(POWER_STAGE),final)
POWER_LANE_SPEF ?= $(POWER_LANE_DIR)/rcu_lane.spef
POWER_TOP_SPEF ?= $(POWER_TOP_DIR)/trombone_rcu.spef
else
POWER_LANE_SPEF ?=
POWER_TOP_SPEF ?=
endif

# The project's constraints in function mode, since a written SDC holds
# the layout's mode with scan_en left free
POWER_TOP_SDC ?= constraints/trombone_rcu.sdc
POWER_LANE_SDC ?= constraints/rcu_lane.sdc
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3
POWER_WORK := $(POWER_BUILD)/$(POWER_STAGE)

# Libraries at the typical corner, and the layout views of each level
POWER_LANE_LIBS = $(TT_LIBS) $(call macro_libs,$(LANE_MACROS))
POWER_TOP_LIBS = $(TT_LIBS) $(call macro_libs,$(TOP_MACROS) $(LANE_MACROS))
POWER_LANE_LEFS = $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))
POWER_TOP_LEFS = $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(BUILD)/rcu_lane/views/rcu_lane.lef

# Testbench runs, from the top's design description
POWER_DESIGN ?= $(or $(DESIGN_DIR),designs)/trombone_rcu.json
power_design = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(POWER_DESIGN))
POWER_BENCH_TOP := $(call power_design,d["bench"]["top"])
POWER_BENCH_FILES := $(call power_design," ".join(d["bench"]["files"]))
POWER_PACKAGES := $(call power_design," ".join(f for f in d["files"] if f.endswith("_pkg.sv")))
POWER_RTL_FILES := $(call power_design," ".join(d["files"]))
POWER_SRAM_MODELS ?= $(foreach macro,$(LANE_MACROS) $(TOP_MACROS),rtl/macros/$(macro).sv)
power_plusargs = $(call power_design,next(p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))
power_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(call power_plusargs,$(1)))),1)
POWER_SCOPE := $(POWER_BENCH_TOP)/dut
POWER_WORKLOADS := workload idle one_lane

# Longest window to record in ns, 0 for the testbench's whole window
POWER_WINDOW_NS ?= 0

.PHONY: check-power check-power-bad check-ir-drop check-ir-drop-bad ir-drop-lumped power-windows
.PHONY: $(foreach workload,$(POWER_WORKLOADS),power-$(workload))
.PRECIOUS: $(POWER_BUILD)/rtl/%.log $(POWER_BUILD)/rtl/%.window $(POWER_WORK)/%/activity.saif $(POWER_WORK)/%/power.txt

# ---------------------------------------------------------------------------
# Simulation inputs

$(POWER_BUILD)/sim/cells.v: checks/power/cell_models.py
	@echo "power: writing cell models from $(POWER_CELL_MODELS)"
	@python3 checks/power/cell_models.py --models $(POWER_CELL_MODELS) --out $@

# Netlists for simulation and analysis, with the ports that the written
# netlist leaves out taken back from the DEF
$(POWER_WORK)/netlists/rcu_lane.v: $(POWER_LANE_NETLIST) $(POWER_LANE_DEF) checks/power/restore_ports.py
	@python3 checks/power/restore_ports.py --netlist $(POWER_LANE_NETLIST) --def $(POWER_LANE_DEF) --out $@

$(POWER_WORK)/netlists/trombone_rcu.v: $(POWER_TOP_NETLIST) $(POWER_TOP_DEF) checks/power/restore_ports.py
	@python3 checks/power/restore_ports.py --netlist $(POWER_TOP_NETLIST) --def $(POWER_TOP_DEF) --out $@

$(POWER_BUILD)/rtl.f: $(POWER_DESIGN) checks/power/power.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BUILD)/sim/cells.v $(POWER_RTL_FILES) $(POWER_BENCH_FILES) $(POWER_SRAM_MODELS) > $@

$(POWER_WORK)/netlist.f: $(POWER_DESIGN) checks/power/power.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BUILD)/sim/cells.v $(POWER_WORK)/netlists/rcu_lane.v \
	  $(POWER_WORK)/netlists/trombone_rcu.v $(POWER_PACKAGES) $(POWER_BENCH_FILES) $(POWER_SRAM_MODELS) > $@

# ---------------------------------------------------------------------------
# Windows from the RTL, which runs the same cycles in seconds

$(POWER_BUILD)/rtl/%.log: $(POWER_BUILD)/rtl.f $(POWER_BUILD)/sim/cells.v $(POWER_DESIGN) $(POWER_SRAM_MODELS) $(POWER_RTL_FILES) \
  $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@echo "power: RTL run of $* ($(call power_plusargs,$*))"
	@$(call power_sim_command,$(POWER_BUILD)/rtl.f,$(POWER_BENCH_TOP),$(call power_plusargs,$*),$(call power_seed,$*),$(POWER_BUILD)/rtl/$*.status,$@.part,) \
	  || { tail -5 $@.part; echo "power: FAIL, the RTL run of $* failed"; exit 1; }
	@mv $@.part $@

# The window file changes only when the window does
$(POWER_BUILD)/rtl/%.window: $(POWER_BUILD)/rtl/%.log FORCE
	@python3 checks/power/window.py find --log $< --workload $* --limit-ns $(POWER_WINDOW_NS) > $@.new \
	  || { cat $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	@echo "power: $* window $$(cat $@) ps"

power-windows: $(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/rtl/$(workload).window)

# ---------------------------------------------------------------------------
# Netlist runs with switching activity over the window

$(POWER_WORK)/%/activity.saif: $(POWER_BUILD)/rtl/%.window $(POWER_WORK)/netlist.f $(POWER_BUILD)/sim/cells.v \
  $(POWER_WORK)/netlists/rcu_lane.v $(POWER_WORK)/netlists/trombone_rcu.v $(POWER_SRAM_MODELS) $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	@read start end < $<; \
	  echo "power: netlist run of $* to $$end ps, activity from $$start ps, $(POWER_THREADS) threads"; \
	  begin=$$(date +%s); rm -f $(@D)/status; \
	  $(call power_sim_command,$(POWER_WORK)/netlist.f,$(POWER_BENCH_TOP),$(call power_plusargs,$*),$(call power_seed,$*),$(@D)/status,$(@D)/sim.log,$(call power_activity_options,$@.part,$(subst /,.,$(POWER_SCOPE)),$$start,$$end)); \
	  echo "power: netlist run of $* took $$(( $$(date +%s) - begin )) s"; \
	  python3 checks/power/window.py compare --rtl $(POWER_BUILD)/rtl/$*.log --netlist $(@D)/sim.log \
	    --status $(@D)/status --workload $* --end-ps $$end || exit 1; \
	  python3 checks/power/activity.py --saif $@.part --scope $(POWER_SCOPE) --levels $(POWER_LANES) \
	    --window-ps $$start:$$end --unknown $(@D)/unknown.txt || exit 1
	@mv $@.part $@

# ---------------------------------------------------------------------------
# Parasitics: the given SPEF, or estimates from the placement

POWER_PARASITICS = lane $(if $(POWER_LANE_SPEF),extracted,estimated from placement), top $(if $(POWER_TOP_SPEF),extracted,estimated from placement)
POWER_LANE_PARASITICS = $(or $(POWER_LANE_SPEF),$(POWER_WORK)/parasitics/rcu_lane.spef)
POWER_TOP_PARASITICS = $(or $(POWER_TOP_SPEF),$(POWER_WORK)/parasitics/trombone_rcu.spef)

$(POWER_WORK)/parasitics/rcu_lane.spef: $(POWER_LANE_DEF) checks/power/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@echo "power: no lane SPEF given, estimating the lane's wires from its placement"
	@env SIGNOFF_MODE=func PLATFORM_DIR=$(POWER_PLATFORM) POWER_LEFS="$(POWER_LANE_LEFS)" \
	  POWER_LIBS="$(POWER_LANE_LIBS)" POWER_DEF=$(POWER_LANE_DEF) POWER_SDC=$(POWER_LANE_SDC) POWER_SPEF=$@ \
	  $(power_pnr_command) checks/power/estimate_parasitics.tcl > $(@D)/rcu_lane.log 2>&1 \
	  || { tail -20 $(@D)/rcu_lane.log; echo "power: FAIL, no lane estimates"; exit 1; }

$(POWER_WORK)/parasitics/trombone_rcu.spef: $(POWER_TOP_DEF) checks/power/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@echo "power: no top SPEF given, estimating the top's wires from its placement"
	@env SIGNOFF_MODE=func PLATFORM_DIR=$(POWER_PLATFORM) POWER_LEFS="$(POWER_TOP_LEFS)" \
	  POWER_LIBS="$(POWER_TOP_LIBS) $(BUILD)/rcu_lane/views/rcu_lane_typical.lib" POWER_DEF=$(POWER_TOP_DEF) \
	  POWER_SDC=$(POWER_TOP_SDC) POWER_SPEF=$@ \
	  $(power_pnr_command) checks/power/estimate_parasitics.tcl > $(@D)/trombone_rcu.log 2>&1 \
	  || { tail -20 $(@D)/trombone_rcu.log; echo "power: FAIL, no top estimates"; exit 1; }

# ---------------------------------------------------------------------------
# Power of each workload at the typical corner, in function mode

$(POWER_WORK)/%/power.txt: $(POWER_WORK)/%/activity.saif $(POWER_LANE_PARASITICS) $(POWER_TOP_PARASITICS) \
  $(POWER_TOP_SDC) checks/power/power.tcl
	@echo "power: analysing $* ($(POWER_PARASITICS))"
	@env SIGNOFF_MODE=func POWER_LIBS="$(POWER_TOP_LIBS)" POWER_LANES="$(POWER_LANES)" \
	  POWER_LANE_NETLIST=$(POWER_WORK)/netlists/rcu_lane.v POWER_TOP_NETLIST=$(POWER_WORK)/netlists/trombone_rcu.v \
	  POWER_SDC=$(POWER_TOP_SDC) POWER_TOP_SPEF=$(POWER_TOP_PARASITICS) POWER_LANE_SPEF=$(POWER_LANE_PARASITICS) \
	  POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) POWER_UNKNOWN_NETS=$(@D)/unknown.txt POWER_OUT=$@.part \
	  $(power_pnr_command) checks/power/power.tcl > $(@D)/power.log 2>&1; \
	  status=$$?; grep "^power:" $(@D)/power.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@.part ]; then tail -20 $(@D)/power.log; echo "power: FAIL, analysis of $* failed"; exit 1; fi
	@mv $@.part $@

$(foreach workload,$(POWER_WORKLOADS),power-$(workload)): power-%: $(POWER_WORK)/%/power.txt

check-power: $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/$(workload)/power.txt)
	@python3 checks/power/power_report.py --parasitics "$(POWER_PARASITICS)" \
	  --figures $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(POWER_WORK)/$(workload)/power.txt) \
	  --windows $(foreach workload,$(POWER_WORKLOADS),$(workload)=$$(tr ' ' ':' < $(POWER_BUILD)/rtl/$(workload).window))

# The top's power by cell class, register group, clock gate and clock-tree
# part, for each workload that the power check has analysed

.PHONY: power-census
power-census: $(foreach workload,$(POWER_WORKLOADS),$(POWER_WORK)/$(workload)/power.txt)
	@env SIGNOFF_MODE=func POWER_LIBS="$(POWER_TOP_LIBS)" POWER_LANES="$(POWER_LANES)" \
	  POWER_LANE_NETLIST=$(POWER_WORK)/netlists/rcu_lane.v POWER_TOP_NETLIST=$(POWER_WORK)/netlists/trombone_rcu.v \
	  POWER_SDC=$(POWER_TOP_SDC) POWER_TOP_SPEF=$(POWER_TOP_PARASITICS) POWER_LANE_SPEF=$(POWER_LANE_PARASITICS) \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_WORK=$(POWER_WORK) POWER_WORKLOADS="$(POWER_WORKLOADS)" \
	  POWER_CELL_CLASSES=flow/cell_classes.tcl \
	  $(power_pnr_command) checks/power/power_census.tcl > $(POWER_WORK)/census.log 2>&1; \
	  status=$$?; grep -v -E "^\[(INFO|WARNING)|^read |^generated-by" $(POWER_WORK)/census.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(POWER_WORK)/census.log; echo "power census: FAIL"; exit 1; fi; \
	  echo "power census: tables in $(POWER_WORK)/census.log"

# ---------------------------------------------------------------------------
# Static drop of both levels flat, at the typical corner and the powers that
# sign-off loads: each lane's cells and supply wiring stand in its place, and
# zero-power probes on its supply straps give the top's share at its pins.

IR_WORK = $(POWER_WORK)/ir
IR_VOLTS = $(eval IR_VOLTS := $(shell zcat -f $(firstword $(TT_LIBS)) | sed -n 's/.*voltage_map *( *VDD *, *\([0-9.]*\) *).*/\1/p' | head -1))$(IR_VOLTS)
IR_TOP_POWER ?= $(SIGNOFF_OUT)/trombone_rcu/power/instances.tsv
IR_LANE_POWER ?= $(SIGNOFF_OUT)/rcu_lane/power/instances.tsv
IR_BUMPS := $(SIGNOFF_DIR)/trombone_rcu.bumps.toml
IR_TOP_CONFIG ?= $(SIGNOFF_DIR)/trombone_rcu.toml
IR_CONFIGS := $(IR_TOP_CONFIG) $(SIGNOFF_DIR)/trombone_rcu.limits.toml \
	$(SIGNOFF_DIR)/rcu_lane.toml $(SIGNOFF_DIR)/rcu_lane.limits.toml
IR_LEFS = $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS) $(TOP_MACROS))

# The specification's 3% at 1.25 times full load is 2.4% at full load, 1.6%
# of it at the top and 0.8% in a lane. Sign-off feeds a 4 um box at each
# feed point.
IR_TOP_SHARE_PCT := 1.6
IR_CELL_PCT := 2.4
IR_FEED_UM := 4

# The grid is analysed in OpenROAD, as sign-off does. The router's own grid
# analysis loads a block at another point of its pins, and read 1.51% on VDD
# where sign-off reads 4.84% on the same lumped top (run top-ir-2). The
# analysis runs on one thread.
IR_COMMAND ?= openroad -no_init -threads 1 -exit

# $(1) model folder, $(2) top DEF, $(3) top power, $(4) top configuration,
# $(5) lane DEF, $(6) lane power, $(7) lane configuration, $(8) feed points,
# $(9) more options
drop_model = python3 checks/power/drop_model.py --top-def $(2) --top-power $(3) --top-config $(4) \
	--lane-def $(5) --lane-power $(6) --lane-config $(7) --bumps $(8) --volts $(IR_VOLTS) \
	--feed-um $(IR_FEED_UM) --out $(1) $(9)

# $(1) model folder, $(2) more LEFs
drop_run = begin=$$(date +%s); \
	env DROP_LEFS="$(IR_LEFS) $(1)/probe.lef $(2)" DROP_MODEL=$(1) DROP_RC=$(POWER_PLATFORM)/setRC.tcl \
	  DROP_VOLTS=$(IR_VOLTS) DROP_NETS="VDD VSS" $(IR_COMMAND) checks/power/drop.tcl > $(1)/drop.log 2>&1; \
	status=$$?; grep "^drop:" $(1)/drop.log; \
	if [ $$status -ne 0 ] || [ ! -s $(1)/drop.txt ]; then \
	  grep -E "ERROR|Error" $(1)/drop.log | head -5; echo "drop: FAIL, the analysis of $(1) failed"; exit 1; fi; \
	echo "drop: analysis of $(1) took $$(( $$(date +%s) - begin )) s"

# $(1) model folder, $(2) top power, $(3) lane power
drop_report = python3 checks/power/drop_report.py --model $(1) --volts $(IR_VOLTS) \
	--top-share-pct $(IR_TOP_SHARE_PCT) --cell-pct $(IR_CELL_PCT) \
	--signoff-report trombone_rcu=$(dir $(2))../report.json rcu_lane=$(dir $(3))../report.json

$(IR_WORK)/flat/model.def: $(POWER_TOP_DEF) $(POWER_LANE_DEF) $(IR_TOP_POWER) $(IR_LANE_POWER) $(IR_BUMPS) \
  $(IR_CONFIGS) checks/power/drop_model.py
	@rm -f $(@D)/drop.txt
	@$(call drop_model,$(@D),$(POWER_TOP_DEF),$(IR_TOP_POWER),$(IR_TOP_CONFIG),$(POWER_LANE_DEF),$(IR_LANE_POWER),$(SIGNOFF_DIR)/rcu_lane.toml,$(IR_BUMPS),)

$(IR_WORK)/flat/drop.txt: $(IR_WORK)/flat/model.def checks/power/drop.tcl
	@$(call drop_run,$(@D),)

check-ir-drop: $(IR_WORK)/flat/drop.txt
	@$(call drop_report,$(<D),$(IR_TOP_POWER),$(IR_LANE_POWER))

# The same analysis with each lane kept as its abstract, which is how sign-off
# sees the top
$(IR_WORK)/lumped/model.def: $(POWER_TOP_DEF) $(POWER_LANE_DEF) $(IR_TOP_POWER) $(IR_LANE_POWER) $(IR_BUMPS) \
  $(IR_CONFIGS) checks/power/drop_model.py
	@rm -f $(@D)/drop.txt
	@$(call drop_model,$(@D),$(POWER_TOP_DEF),$(IR_TOP_POWER),$(IR_TOP_CONFIG),$(POWER_LANE_DEF),$(IR_LANE_POWER),$(SIGNOFF_DIR)/rcu_lane.toml,$(IR_BUMPS),--lumped)

IR_LANE_LEF ?= $(BUILD)/rcu_lane/views/rcu_lane.lef
$(IR_WORK)/lumped/drop.txt: $(IR_WORK)/lumped/model.def $(IR_LANE_LEF) checks/power/drop.tcl
	@$(call drop_run,$(@D),$(IR_LANE_LEF))

ir-drop-lumped: $(IR_WORK)/lumped/drop.txt
	-@$(call drop_report,$(<D),$(IR_TOP_POWER),$(IR_LANE_POWER))

# ---------------------------------------------------------------------------
# The checks fail on bad inputs

POWER_BAD := $(POWER_BUILD)/bad

# $(1) case name, $(2) command that must fail, $(3) text its output must hold
power_expect_fail = echo "power bad case $(1): running"; mkdir -p $(POWER_BAD); \
	if $(2) > $(POWER_BAD)/$(1).log 2>&1; then \
	  cat $(POWER_BAD)/$(1).log; echo "power bad case $(1): passed a bad input"; exit 1; fi; \
	grep -q "$(3)" $(POWER_BAD)/$(1).log || { cat $(POWER_BAD)/$(1).log; \
	  echo "power bad case $(1): failed without '$(3)'"; exit 1; }; \
	grep -E "FAIL|ERROR" $(POWER_BAD)/$(1).log | tail -2; echo "power bad case $(1): fails as expected"

# An idle run whose lanes keep switching, an activity file shorter than its
# window, and figures that lack a lane's clock
check-power-bad:
	@$(call power_expect_fail,power_busy_idle,python3 checks/power/power_report.py --parasitics test \
	  --figures $(foreach workload,$(POWER_WORKLOADS),$(workload)=tests/cases/power_busy_idle/$(workload).txt) \
	  --windows $(foreach workload,$(POWER_WORKLOADS),$(workload)=0:1000000),idle / full load = .* FAIL)
	@$(call power_expect_fail,power_short_activity,python3 checks/power/activity.py \
	  --saif tests/cases/power_short_activity/activity.saif --scope tb/dut --window-ps 0:500000 \
	  --unknown $(POWER_BAD)/short_unknown.txt,activity: FAIL. the file covers)
	@$(call power_expect_fail,power_missing_group,python3 checks/power/power_report.py --parasitics test \
	  --figures workload=tests/cases/power_missing_group/workload.txt idle=tests/cases/power_busy_idle/idle.txt \
	  one_lane=tests/cases/power_busy_idle/one_lane.txt \
	  --windows $(foreach workload,$(POWER_WORKLOADS),$(workload)=0:1000000),has no clock power of u_lane2)

# A power row that names no instance, a feed point off its strap, a lane cell
# off its rails and a grid too weak for its load, on a top of two small lanes
DROP_CASE := tests/cases/drop_two_lanes
drop_case = $(call drop_model,$(1),$(DROP_CASE)/top.def,$(DROP_CASE)/top_instances.tsv,$(DROP_CASE)/top.toml,$(2),$(3),$(DROP_CASE)/lane.toml,$(4),)

check-ir-drop-bad:
	@$(call power_expect_fail,drop_extra_row,$(call drop_case,$(POWER_BAD)/drop_extra_row,$(DROP_CASE)/lane.def,$(DROP_CASE)/lane_extra_row.tsv,$(DROP_CASE)/bumps.toml),power rows of rcu_lane name no instance)
	@$(call power_expect_fail,drop_off_strap,$(call drop_case,$(POWER_BAD)/drop_off_strap,$(DROP_CASE)/lane.def,$(DROP_CASE)/lane_instances.tsv,$(DROP_CASE)/bumps_off_strap.toml),misses every M9 strap of VSS)
	@mkdir -p $(POWER_BAD)/drop_off_rail
	@sed 's/^\(    - c1 .*( [0-9]* \)2430\( ).*\)/\12565\2/' $(DROP_CASE)/lane.def > $(POWER_BAD)/drop_off_rail/lane.def
	@$(call power_expect_fail,drop_off_rail,( $(call drop_case,$(POWER_BAD)/drop_off_rail,$(POWER_BAD)/drop_off_rail/lane.def,$(DROP_CASE)/lane_instances.tsv,$(DROP_CASE)/bumps.toml) && $(call drop_run,$(POWER_BAD)/drop_off_rail,) ),the VDD grid is not connected)
	@$(call power_expect_fail,drop_heavy,( $(call drop_case,$(POWER_BAD)/drop_heavy,$(DROP_CASE)/lane.def,$(DROP_CASE)/lane_instances.tsv,$(DROP_CASE)/bumps.toml) && $(call drop_run,$(POWER_BAD)/drop_heavy,) && $(call drop_report,$(POWER_BAD)/drop_heavy,$(DROP_CASE)/top_instances.tsv,$(DROP_CASE)/lane_instances.tsv) ),VDD the top.s share at the lanes. pins .* FAIL)
