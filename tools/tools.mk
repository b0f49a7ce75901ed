# Team tool commands

PNR_EXE := $(shell command -v laypnr)
SYNTH_EXE := $(shell command -v gatesyn)
EQUIV_EXE := $(shell command -v eqcheck)
TOOL_NAMES := laypnr gatesyn eqcheck

# Synthesis by gatesyn, which runs tools/synth.tcl on its environment
# $(1) level, $(2) sources, $(3) black boxes, $(4) macro Liberty, $(5) output folder
synth_command = env SYNTH_TOP=$(1) SYNTH_OUT=$(CURDIR)/$(5) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(2)" SYNTH_BLACKBOXES="$(3)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl

# Summary lines of a synthesis log: size, estimated slack and the self-check
# A log without the self-check line comes from a run that did not finish.
# $(1) log
synth_summary = grep -E "FLOW-040|PROOF-001" $(1); \
	grep -q "PROOF-001" $(1) || { echo "synthesis: no self-check in $(1)"; exit 1; }

# Reference for the equivalence check, without the scan outputs that layout adds
# $(1) top, $(2) sources, $(3) black boxes, $(4) macro Liberty, $(5) output file
reference_command = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SS_LIBS) $(4),--lib $(lib)) \
	$(foreach box,$(3),--blackbox $(box)) --remove-port scan_out \
	--findings $(5).found -o $(5) $(2)

# Router settings of the top's own, read by its floorplan settings
LAYOUT_TOOL_TCL_trombone_rcu := $(CURDIR)/tools/layout_settings.tcl

# Layout: the OpenROAD flow scripts with laypnr in place of openroad
# $(1) level, $(2) the flow's targets
orfs_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(if $(LAYOUT_TOOL_TCL_$(1)),LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL_$(1))) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) $(2)

# Settings of laypnr's own for the routed timing ECO
ECO_TOOL_TCL := tools/eco_settings.tcl

# A script of OpenROAD commands, run in laypnr
pnr_command = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# Equivalence of a netlist with the RTL, proved by eqcheck
# $(1) folder, $(2) top, $(3) netlist, $(4) reference, $(5) stages, $(6) clocks,
# $(7) reset as PORT=LEVEL, $(8) held inputs as PORT=LEVEL, $(9) Liberty
equivalence_command = env EQUIV_THREADS=$(THREADS) \
	tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" "$(9)"

# Equivalence of two netlists, register by register, proved by eqcheck
# $(1) folder, $(2) top, $(3) golden netlist, $(4) candidate netlist, $(5) clocks,
# $(6) held inputs as PORT=LEVEL, $(7) Liberty
equivalence_pair_command = env EQUIV_THREADS=$(THREADS) \
	tools/equivalence_pair.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)"
