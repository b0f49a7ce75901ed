# Own checks and hand-off views of the ECO build

# ECO layout and its sign-off output
# The lane is not touched by the ECO, so both tops share its layout and
# its sign-off.
ECO_FLOW ?= $(BUILD)/$(ECO_NAME)
ECO_FINAL = $(ECO_FLOW)/final
ECO_DB = $(ECO_FLOW)/results/asap7/trombone_rcu/base/6_final.odb
ECO_SIGNOFF ?= $(SIGNOFF_OUT)/$(ECO_NAME)
ECO_CHECKS_OUT ?= $(ECO_OUT)/checks
ECO_LAYOUT_VIEWS = $(foreach ext,v def spef,$(ECO_FINAL)/trombone_rcu.$(ext))

# Sources of the patched copy, from its design description
# These are read when a check runs, after eco-sources has written the copy.
# An empty list stops the check's make, since a run over no files or no
# runs would pass.
eco_design = $(or $(shell test -f $(ECO_DESIGN) && python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(ECO_DESIGN)),\
	$(error eco checks: no $(2) in $(ECO_DESIGN), run make eco-sources))
ECO_RTL_FILES = $(call eco_design," ".join(d["files"]),RTL files)
ECO_BENCH_FILES = $(call eco_design," ".join(d["bench"]["files"]),bench files)
ECO_BENCH_RUNS = $(call eco_design," ".join(p.replace(" ", ",") for p in d["bench"]["plusargs"]),bench runs)
ECO_MACRO_MODELS = $(addprefix $(ECO_COPY)/,$(or $(call macro_models,$(ECO_NAME)),\
	$(error eco checks: no macro models in $(SIGNOFF_DIR)/$(ECO_NAME).toml)))
ECO_SRAM_MODELS = $(foreach macro,$(LANE_MACROS) $(TOP_MACROS),$(ECO_COPY)/rtl/macros/$(macro).sv)

# Settings of a check's own make that point it at the ECO build
# The lists in single quotes are left for that make to expand, since the
# patched copy may not exist yet when this one starts.
ECO_CHECK_SETTINGS = \
	NETLIST_OUT=$(ECO_CHECKS_OUT)/netlist NETLIST_TOP=$(ECO_FINAL)/trombone_rcu.v \
	NETLIST_MACRO_MODELS='$$(ECO_SRAM_MODELS)' NETLIST_RTL='$$(ECO_RTL_FILES) $$(ECO_MACRO_MODELS)' \
	TIMING_OUT=$(ECO_CHECKS_OUT)/timing FLAT_STAGE=final FLAT_TOP_NETLIST=$(ECO_FINAL)/trombone_rcu.v \
	FLAT_TOP_DEF=$(ECO_FINAL)/trombone_rcu.def FLAT_TOP_SPEF=$(ECO_FINAL)/trombone_rcu.spef \
	BENCH_OUT=$(ECO_CHECKS_OUT)/bench BENCH_SOURCES='$$(ECO_RTL_FILES) $$(ECO_BENCH_FILES) $$(ECO_MACRO_MODELS)' \
	BENCH_RUNS='$$(ECO_BENCH_RUNS)' IDLE_GATES=$(ECO_COPY)/tb/rcu_idle_gates.sv \
	POWER_BUILD=$(ECO_CHECKS_OUT)/power POWER_STAGE=final POWER_DESIGN=$(ECO_DESIGN) \
	POWER_SRAM_MODELS='$$(ECO_SRAM_MODELS)' POWER_TOP_NETLIST=$(ECO_FINAL)/trombone_rcu.v \
	POWER_TOP_DEF=$(ECO_FINAL)/trombone_rcu.def POWER_TOP_SPEF=$(ECO_FINAL)/trombone_rcu.spef \
	IR_TOP_POWER=$(ECO_SIGNOFF)/power/instances.tsv IR_TOP_CONFIG=$(SIGNOFF_DIR)/$(ECO_NAME).toml

# One step of the ECO's checks, timed, which records its failure and lets
# the next step run
# $(1) step, $(2) command
eco_step = echo "eco checks: $(1)"; start=$$(date +%s); \
	if $(2); then echo "eco checks: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else echo "eco checks: $(1) FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $(1)"; fi

.PHONY: eco-own-checks eco-check-ir-drop eco-views

# Patched copy, the ECO's final layout, then every own check on them
eco-own-checks:
	@failed=""; \
	$(call eco_step,eco-sources,$(MAKE) --no-print-directory eco-sources); \
	$(call eco_step,eco-layout,ls -l $(ECO_LAYOUT_VIEWS)); \
	for check in $(OWN_CHECKS); do \
	  $(call eco_step,$$check,$(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS)); \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco checks: every own check passed on $(ECO_NAME), outputs in $(ECO_CHECKS_OUT)"

# The drop check loads each instance with the power that sign-off writes, so
# it runs after the ECO's sign-off.
eco-check-ir-drop:
	@test -f $(ECO_SIGNOFF)/power/instances.tsv \
	  || { echo "eco checks: FAIL, no sign-off power in $(ECO_SIGNOFF), run sign-off of $(ECO_NAME) first"; exit 1; }
	@echo "eco checks: check-ir-drop with the power of $(ECO_SIGNOFF)"
	@$(MAKE) --no-print-directory check-ir-drop $(ECO_CHECK_SETTINGS)

# Hand-off views of the ECO build, under the names of the release's views
# The lane's views are handed off as they stand, and the top's come from the
# ECO's final database. Run make views to write the release build's again.
eco-views:
	@test "$(LANE_VIEW_STAGE)" = 6_final || { echo "eco views: the lane's views come from $(LANE_VIEW_STAGE), not from the routed lane"; exit 1; }
	@for file in $(ECO_DB) $(ECO_FINAL)/trombone_rcu.gds $(LANE_RESULTS)/6_final.odb $(LANE)/final/rcu_lane.gds \
	  $(LANE_VIEWS)/rcu_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/rcu_lane_$(corner).lib); do \
	  test -f $$file || { echo "eco views: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "eco views: top from $(ECO_DB), into $(VIEWS)"
	@$(MAKE) --no-print-directory views-handoff-rcu_lane views-handoff-trombone_rcu VIEW_FLOW_trombone_rcu=$(ECO_FLOW)
