# Netlist simulations of the final layout

include tools/netlist_sim.mk

NETLIST_LANE ?= $(BUILD)/rcu_lane/final/rcu_lane.v
NETLIST_TOP ?= $(BUILD)/trombone_rcu/final/trombone_rcu.v
NETLIST_OUT ?= build/checks/netlist
NETLIST_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MACRO_MODELS ?= $(foreach macro,$(LANE_MACROS) $(TOP_MACROS),rtl/macros/$(macro).sv)
NETLIST_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/trombone_rcu.json) \
	$(call macro_models,trombone_rcu)

NETLIST_SCAN_BAD := tests/cases/netlist_scan_broken
NETLIST_BIST_FAULT := tests/cases/netlist_bist_fault/fakeram7_256x32.sv
NETLIST_FOUR_STATE_BAD := tests/cases/netlist_four_state_x

.PHONY: check-netlist check-scan-shift check-bist-netlist check-four-state
.PHONY: check-scan-shift-bad check-bist-netlist-bad check-four-state-bad
check-netlist: check-scan-shift check-bist-netlist check-four-state

# Kit cell models for every threshold
$(NETLIST_OUT)/cells.v: checks/netlist/cell_models.sh
	@checks/netlist/cell_models.sh $(NETLIST_CELLS) $@

# Netlists with their scan outputs as ports
# $(1) folder, $(2) lane netlist, $(3) top netlist
netlist_prepare = mkdir -p $(1) && \
	python3 checks/netlist/scan_ports.py $(2) $(1)/rcu_lane.v && \
	python3 checks/netlist/scan_ports.py $(3) $(1)/trombone_rcu.v

# File list of a run
# $(1) folder, $(2) sources
netlist_list = printf '%s\n' $(2) > $(1)/files.f

# Result line of a run
# $(1) check name, $(2) log
netlist_verdict = { grep -q "^$(1): PASS" $(2) || { echo "$(1): FAIL, no result line in $(2)"; exit 1; }; }

# ---------------------------------------------------------------------------
# Scan shift through all eight chains

# $(1) folder, $(2) lane netlist, $(3) top netlist
scan_shift_steps = echo "scan shift: top $(3), lane $(2)" && \
	$(call netlist_prepare,$(1),$(2),$(3)) && \
	python3 checks/netlist/scan_trace.py --top $(1)/trombone_rcu.v --lane $(1)/rcu_lane.v --out $(1)/chains.args && \
	$(call netlist_list,$(1),$(NETLIST_OUT)/cells.v $(NETLIST_MACRO_MODELS) $(1)/rcu_lane.v $(1)/trombone_rcu.v checks/netlist/scan_shift_tb.sv) && \
	$(call netlist_gate_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log,-f $(1)/chains.args) && \
	$(call netlist_verdict,scan shift,$(1)/sim.log)

check-scan-shift: $(NETLIST_OUT)/cells.v
	@$(call scan_shift_steps,$(NETLIST_OUT)/scan,$(NETLIST_LANE),$(NETLIST_TOP))

# A lane chain behind a clock gate that ignores test mode must fail
check-scan-shift-bad: $(NETLIST_OUT)/cells.v
	@if $(call scan_shift_steps,$(NETLIST_OUT)/scan_bad,$(NETLIST_SCAN_BAD)/rcu_lane.v,$(NETLIST_SCAN_BAD)/trombone_rcu.v); then \
	  echo "scan shift: passed a broken netlist"; exit 1; fi
	@grep -q "^scan shift: chain 1: .*FAIL" $(NETLIST_OUT)/scan_bad/sim.log \
	  || { echo "scan shift: the broken netlist failed for another reason"; exit 1; }
	@echo "scan shift: the broken netlist fails as expected"

# ---------------------------------------------------------------------------
# Memory BIST started by the pin

# $(1) folder, $(2) lane netlist, $(3) top netlist, $(4) SRAM models
bist_steps = echo "bist: top $(3), lane $(2)" && \
	$(call netlist_prepare,$(1),$(2),$(3)) && \
	$(call netlist_list,$(1),$(NETLIST_OUT)/cells.v $(4) $(1)/rcu_lane.v $(1)/trombone_rcu.v checks/netlist/bist_tb.sv) && \
	$(call netlist_gate_sim,$(1)/files.f,bist_tb,$(1)/sim.log) && \
	$(call netlist_verdict,bist,$(1)/sim.log)

check-bist-netlist: $(NETLIST_OUT)/cells.v
	@$(call bist_steps,$(NETLIST_OUT)/bist,$(NETLIST_LANE),$(NETLIST_TOP),$(NETLIST_MACRO_MODELS))

# A stuck bit in one brick bank of lane 2 must give bist_fail
check-bist-netlist-bad: $(NETLIST_OUT)/cells.v
	@if $(call bist_steps,$(NETLIST_OUT)/bist_bad,$(NETLIST_LANE),$(NETLIST_TOP),$(NETLIST_BIST_FAULT) $(filter-out %/fakeram7_256x32.sv,$(NETLIST_MACRO_MODELS))); then \
	  echo "bist: passed with a faulty SRAM"; exit 1; fi
	@test "$$(grep -c '^fault: ' $(NETLIST_OUT)/bist_bad/sim.log)" = 1 \
	  || { echo "bist: the fault was not planted in exactly one SRAM"; exit 1; }
	@grep -q "^bist: bist_done after .* bist_fail = 1" $(NETLIST_OUT)/bist_bad/sim.log \
	  || { echo "bist: the faulty SRAM failed for another reason"; exit 1; }
	@echo "bist: the faulty SRAM fails as expected"

# ---------------------------------------------------------------------------
# No unknown control signal after reset, on the RTL and on the netlists

# $(1) folder, $(2) sources, $(3) simulation command
four_state_steps = echo "four state: run in $(1)" && mkdir -p $(1) && \
	$(call netlist_list,$(1),$(2) checks/netlist/four_state_tb.sv) && \
	$(call $(3),$(1)/files.f,four_state_tb,$(1)/sim.log) && \
	$(call netlist_verdict,four state,$(1)/sim.log)

check-four-state: $(NETLIST_OUT)/cells.v
	@$(call four_state_steps,$(NETLIST_OUT)/four_state_rtl,$(NETLIST_OUT)/cells.v $(NETLIST_RTL),netlist_sim)
	@$(call netlist_prepare,$(NETLIST_OUT)/four_state,$(NETLIST_LANE),$(NETLIST_TOP))
	@$(call four_state_steps,$(NETLIST_OUT)/four_state,$(NETLIST_OUT)/cells.v $(NETLIST_MACRO_MODELS) \
	  $(NETLIST_OUT)/four_state/rcu_lane.v $(NETLIST_OUT)/four_state/trombone_rcu.v,netlist_gate_sim)

# Flags without a reset must be named
check-four-state-bad:
	@if $(call four_state_steps,$(NETLIST_OUT)/four_state_bad,$(wildcard $(NETLIST_FOUR_STATE_BAD)/*.sv),netlist_sim); then \
	  echo "four state: passed a design with unknown flags"; exit 1; fi
	@for name in "bist_done" "u_lane0.inval_ack" "u_lane3.inval_ack"; do \
	  grep -q "^four state: $$name unknown in .* first in cycle" $(NETLIST_OUT)/four_state_bad/sim.log \
	    || { echo "four state: $$name was not named"; exit 1; }; \
	done
	@echo "four state: the design with unknown flags fails as expected"
