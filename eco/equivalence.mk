# Equivalence of the ECO's routed top with the patched RTL

ECO_EQUIVALENCE_DESIGN ?= $(ECO_DESIGN)
ECO_EQUIVALENCE_SOURCES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_EQUIVALENCE_DESIGN))
ECO_EQUIVALENCE_NETLIST ?= $(BUILD)/$(ECO_NAME)/final/trombone_rcu.v
ECO_EQUIVALENCE_STAGES ?= $(ECO_OUT)/synth/stages
ECO_EQUIVALENCE_OUT ?= $(ECO_OUT)/equivalence
ECO_EQUIVALENCE_BUDGET ?= 900

# Clocks and both resets, from the design description
ECO_EQUIVALENCE_CLOCKS = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(ECO_EQUIVALENCE_DESIGN))
ECO_EQUIVALENCE_RESETS = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("%s=%d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + d.get("more_resets", [])))' $(ECO_EQUIVALENCE_DESIGN))

# Both resets are held for the 32 cycles that the interface specification
# (Resets) asks for. The top resets synchronously behind its synchronizers and
# clock gates, so two cycles leave most registers unset.
ECO_EQUIVALENCE_RESET_CYCLES := 32

# Scan is held off. test_mode stays free, so the proof also covers the clock
# gates forced on and the BIST pin masked.
ECO_EQUIVALENCE_HELD := scan_en=0

# Each lane's scan input takes the top's scan_in bits again, as in the RTL,
# in place of the end of the top chain segment that layout connected to it.
# The lane ignores scan_in while scan_en is low, which the lane's own proof
# covers, and this proof compares the lanes at their pins.
ECO_EQUIVALENCE_SCAN := u_lane0.scan_in=scan_in[1:0] u_lane1.scan_in=scan_in[3:2] \
	u_lane2.scan_in=scan_in[5:4] u_lane3.scan_in=scan_in[7:6]

# The lanes by their slow view, as in the top's synthesis, whose stages name
# the lane as a cell
ECO_EQUIVALENCE_LANE_LIB ?= $(LANE_VIEWS)/rcu_lane_slow.lib
ECO_EQUIVALENCE_LIBS = $(realpath $(ECO_EQUIVALENCE_LANE_LIB)) $(SS_LIBS) $(call macro_libs,$(TOP_MACROS))

# Reference, netlist copies, the clock gate copies and the proof
# The clock tree splits clock gates into one copy for each region. The copies
# are merged back into their gates for the proof against the RTL, after a
# register-by-register proof that each copy's enable and test enable equal
# its gate's. The copy's clock must come from its gate's clock through buffers.
# $(1) folder, $(2) sources, $(3) netlist, $(4) stages
define eco_equivalence
	@test -n "$(strip $(2))" || { echo "eco equivalence: no sources in $(ECO_EQUIVALENCE_DESIGN)"; exit 1; }
	@test -f $(3) || { echo "eco equivalence: no netlist $(3)"; exit 1; }
	@test -f $(ECO_EQUIVALENCE_LANE_LIB) || { echo "eco equivalence: no lane view $(ECO_EQUIVALENCE_LANE_LIB)"; exit 1; }
	@mkdir -p $(1)
	@$(stage) "reference trombone_rcu" $(1)/stamps/reference $(1)/logs/reference.log $(2) -- \
	  $(call reference_command,trombone_rcu,$(2),rcu_lane,$(call macro_libs,$(TOP_MACROS)),$(1)/reference.v)
	@python3 eco/equivalence_netlist.py $(3) $(1)/netlist.v --top trombone_rcu --drop-port scan_out \
	  $(foreach pin,$(ECO_EQUIVALENCE_SCAN),--connect '$(pin)') \
	  --merge-gate-copies ICG --gate-check $(1)/gates.v $(1)/copies.v > $(1)/netlist.log \
	  || { cat $(1)/netlist.log; exit 1; }
	@grep -v "merged .* into the gate" $(1)/netlist.log
	@echo "eco equivalence: clock gate copies against their gates"
	@$(call equivalence_pair_command,$(1)/copies,trombone_rcu,$(1)/gates.v,$(1)/copies.v,$(ECO_EQUIVALENCE_CLOCKS),$(ECO_EQUIVALENCE_HELD),$(ECO_EQUIVALENCE_LIBS))
	@echo "eco equivalence: routed top against the RTL"
	@EQUIV_RESET_CYCLES=$(ECO_EQUIVALENCE_RESET_CYCLES) EQUIV_BUDGET_S=$(ECO_EQUIVALENCE_BUDGET) \
	  $(call equivalence_command,$(1)/job,trombone_rcu,$(1)/netlist.v,$(1)/reference.v,$(4),$(ECO_EQUIVALENCE_CLOCKS),$(ECO_EQUIVALENCE_RESETS),$(ECO_EQUIVALENCE_HELD),$(ECO_EQUIVALENCE_LIBS))
endef

.PHONY: eco-equivalence check-eco-equivalence-bad

eco-equivalence: $(if $(filter $(ECO_DESIGN),$(ECO_EQUIVALENCE_DESIGN)),eco-sources)
	$(call eco_equivalence,$(ECO_EQUIVALENCE_OUT),$(ECO_EQUIVALENCE_SOURCES),$(ECO_EQUIVALENCE_NETLIST),$(ECO_EQUIVALENCE_STAGES))
	@echo "eco equivalence: $(ECO_EQUIVALENCE_NETLIST) equals the RTL of $(ECO_EQUIVALENCE_DESIGN)"

# The released routed top against the patched RTL must fail at a point that
# the ECO changes: the pin request register, the stream's ready register or
# the ready port behind it. With the hold term in the patch the proof finds
# a trace at s_ray_tready in about 30 s. With the pin request's change alone
# it found none and left that register the one open point within two
# minutes, so the bad case keeps a short budget.
ECO_EQUIVALENCE_BAD := $(ECO_OUT)/equivalence_bad
RELEASE_NETLIST ?= $(TOP)/final/trombone_rcu.v
RELEASE_STAGES ?= $(TOP)/synth/stages
check-eco-equivalence-bad: eco-sources
	@mkdir -p $(ECO_OUT) && rm -f $(ECO_EQUIVALENCE_BAD).log
	@echo "eco equivalence check: released netlist against the patched RTL, log in $(ECO_EQUIVALENCE_BAD).log"
	@if $(MAKE) --no-print-directory eco-equivalence ECO_EQUIVALENCE_OUT=$(ECO_EQUIVALENCE_BAD) \
	  ECO_EQUIVALENCE_NETLIST=$(RELEASE_NETLIST) ECO_EQUIVALENCE_STAGES=$(RELEASE_STAGES) ECO_EQUIVALENCE_BUDGET=120 \
	  > $(ECO_EQUIVALENCE_BAD).log 2>&1; then \
	  cat $(ECO_EQUIVALENCE_BAD).log; echo "eco equivalence check: the released netlist passed against the patched RTL"; exit 1; fi
	@grep -E "^equivalence: (differs|open): " $(ECO_EQUIVALENCE_BAD).log | sed 's/^/  /' || true
	@grep -qE "^equivalence: (differs|open): .*(u_config\.pin_pending_q|u_ingress\.ready_q|s_ray_tready)" $(ECO_EQUIVALENCE_BAD).log \
	  || { tail -30 $(ECO_EQUIVALENCE_BAD).log; echo "eco equivalence check: the bad case failed, but not at a point that the ECO changes"; exit 1; }
	@echo "eco equivalence check: the released netlist fails against the patched RTL at a point that the ECO changes, as expected"
