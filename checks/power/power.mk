# Power and IR-drop checks

include tools/power.mk

POWER_BUILD := build/checks/power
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
POWER_DESIGN := $(or $(DESIGN_DIR),designs)/trombone_rcu.json
power_design = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(POWER_DESIGN))
POWER_BENCH_TOP := $(call power_design,d["bench"]["top"])
POWER_BENCH_FILES := $(call power_design," ".join(d["bench"]["files"]))
POWER_PACKAGES := $(call power_design," ".join(f for f in d["files"] if f.endswith("_pkg.sv")))
POWER_RTL_FILES := $(call power_design," ".join(d["files"]))
POWER_SRAM_MODELS = $(foreach macro,$(LANE_MACROS) $(TOP_MACROS),rtl/macros/$(macro).sv)
power_plusargs = $(call power_design,next(p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))
power_seed = $(or $(patsubst +seed=%,%,$(filter +seed=%,$(call power_plusargs,$(1)))),1)
POWER_SCOPE := $(POWER_BENCH_TOP)/dut
POWER_WORKLOADS := workload idle one_lane

# Longest window to record in ns, 0 for the testbench's whole window
POWER_WINDOW_NS ?= 0

.PHONY: check-power check-power-bad check-ir-drop check-ir-drop-bad power-windows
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

$(POWER_BUILD)/rtl.f: $(POWER_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BUILD)/sim/cells.v $(POWER_RTL_FILES) $(POWER_BENCH_FILES) > $@

$(POWER_WORK)/netlist.f: $(POWER_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BUILD)/sim/cells.v $(POWER_SRAM_MODELS) $(POWER_WORK)/netlists/rcu_lane.v \
	  $(POWER_WORK)/netlists/trombone_rcu.v $(POWER_PACKAGES) $(POWER_BENCH_FILES) > $@

# ---------------------------------------------------------------------------
# Windows from the RTL, which runs the same cycles in seconds

$(POWER_BUILD)/rtl/%.log: $(POWER_BUILD)/rtl.f $(POWER_BUILD)/sim/cells.v $(POWER_DESIGN) $(POWER_RTL_FILES) $(POWER_BENCH_FILES)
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

# ---------------------------------------------------------------------------
# Static IR drop at 1.25 times the full-load power, at the typical corner

IR_WORK = $(POWER_WORK)/ir
IR_SCALE := 1.25
IR_VOLTS = $(eval IR_VOLTS := $(shell zcat -f $(firstword $(TT_LIBS)) | sed -n 's/.*voltage_map *( *VDD *, *\([0-9.]*\) *).*/\1/p' | head -1))$(IR_VOLTS)

# The kit's SRAM views are abstract, so their power is the specification's
# estimate in mW
IR_SRAM_MW := fakeram7_256x32=1.5 fakeregfile_64x64=1.5 fakeram_256x128=3 fakeram7_64x256=5 fakeram7_256x256=5

# $(1) level, $(2) LEFs, $(3) Liberty, $(4) DEF, $(5) SDC, $(6) SPEF or empty, $(7) scope, $(8) more settings
ir_run = env SIGNOFF_MODE=func PLATFORM_DIR=$(POWER_PLATFORM) IR_LEVEL=$(1) IR_LEFS="$(2)" IR_LIBS="$(3)" \
	IR_DEF=$(4) IR_SDC=$(5) IR_SPEF=$(6) IR_ACTIVITY=$(POWER_WORK)/workload/activity.saif IR_SCOPE=$(7) \
	IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_MACRO_MW="$(IR_SRAM_MW)" IR_OUT=$(IR_WORK)/$(1).part $(8) \
	$(power_pnr_command) checks/power/ir_drop.tcl > $(IR_WORK)/$(1).log 2>&1; \
	status=$$?; grep "^ir:" $(IR_WORK)/$(1).log; \
	if [ $$status -ne 0 ] || [ ! -s $(IR_WORK)/$(1).part ]; then \
	  grep -E "ERROR|Error" $(IR_WORK)/$(1).log | head -5; echo "ir: FAIL, analysis of $(1) failed"; exit 1; fi; \
	mv $(IR_WORK)/$(1).part $(IR_WORK)/$(1).txt

$(IR_WORK)/bumps/VDD.vsrc: $(POWER_TOP_DEF) $(BUMP_TABLE) checks/power/bumps.py
	@mkdir -p $(@D)
	@python3 checks/power/bumps.py --table $(BUMP_TABLE) --def $(POWER_TOP_DEF) \
	  --vdd $(IR_VOLTS) --vsrc-dir $(@D) --points $(IR_WORK)/bumps.txt

# The lane that draws most at full load, fed over its own supply pins
$(IR_WORK)/rcu_lane.txt: $(POWER_WORK)/workload/power.txt $(POWER_LANE_DEF) $(POWER_LANE_PARASITICS) checks/power/ir_drop.tcl
	@mkdir -p $(@D)
	@lane=$$(python3 checks/power/ir_report.py busiest --power $< --lanes $(POWER_LANES)) || exit 1; \
	  echo "ir: rcu_lane with the activity of $$lane, the busiest lane at full load"; \
	  $(call ir_run,rcu_lane,$(POWER_LANE_LEFS),$(POWER_LANE_LIBS),$(POWER_LANE_DEF),$(POWER_LANE_SDC),$(POWER_LANE_PARASITICS),$(POWER_SCOPE)/$$lane,)

# The top fed from its bumps, each lane drawing its own full-load power
$(IR_WORK)/trombone_rcu.txt: $(IR_WORK)/rcu_lane.txt $(IR_WORK)/bumps/VDD.vsrc $(POWER_TOP_DEF) $(POWER_TOP_PARASITICS) \
  checks/power/ir_drop.tcl
	@blocks=$$(python3 checks/power/ir_report.py blocks --power $(POWER_WORK)/workload/power.txt \
	  --lanes $(POWER_LANES) --lane-ir $<) || exit 1; \
	  echo "ir: trombone_rcu with lanes at $$blocks mW"; \
	  $(call ir_run,trombone_rcu,$(POWER_TOP_LEFS),$(POWER_TOP_LIBS) $(BUILD)/rcu_lane/views/rcu_lane_typical.lib,$(POWER_TOP_DEF),$(POWER_TOP_SDC),$(POWER_TOP_PARASITICS),$(POWER_SCOPE),IR_BLOCK_MW="$$blocks" IR_BLOCKS="$(POWER_LANES)" IR_SOURCES=$(IR_WORK)/bumps)

check-ir-drop: $(IR_WORK)/rcu_lane.txt $(IR_WORK)/trombone_rcu.txt
	@python3 checks/power/ir_report.py report --lane-ir $(IR_WORK)/rcu_lane.txt --top-ir $(IR_WORK)/trombone_rcu.txt \
	  --volts $(IR_VOLTS) --scale $(IR_SCALE)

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

# A grid whose VDD rail is cut in one row, and a die without bump straps
check-ir-drop-bad:
	@$(call power_expect_fail,power_cut_strap,env PLATFORM_DIR=$(POWER_PLATFORM) IR_LEVEL=tiny \
	  IR_LEFS="$(CELL_LEFS)" IR_LIBS="$(TT_LIBS)" IR_DEF=tests/cases/power_cut_strap/tiny.def \
	  IR_SDC=tests/cases/power_cut_strap/tiny.sdc IR_ACTIVITY=tests/cases/power_cut_strap/tiny.saif IR_SCOPE=tb/dut \
	  IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(POWER_BAD)/cut_strap.txt \
	  $(power_pnr_command) checks/power/ir_drop.tcl,Unconnected instance u4/VDD)
	@$(call power_expect_fail,power_no_bump_straps,python3 checks/power/bumps.py \
	  --table tests/cases/power_cut_strap/bump_table.txt --def tests/cases/power_cut_strap/tiny.def \
	  --vdd $(IR_VOLTS),has no M9 strap of)
