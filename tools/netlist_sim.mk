# Simulator commands for the netlist checks

SIM_EXE := $(shell command -v poppy)
NETLIST_THREADS ?= $(or $(THREADS),4)
NETLIST_TIMEOUT ?= 1200

# Four-state run of a testbench, echoed and kept in a log
# The simulator exits non-zero on $fatal, so a failing bench fails the command,
# and a run still going after NETLIST_TIMEOUT seconds is stopped and fails.
# $(1) file list, $(2) top module, $(3) log, $(4) more arguments
netlist_sim = ( test -n "$(SIM_EXE)" || { echo "simulation: FAIL, the simulator poppy is not installed"; exit 1; }; \
	mkdir -p $(dir $(3)); \
	timeout $(NETLIST_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 \
	  --threads $(NETLIST_THREADS) --build-threads $(NETLIST_THREADS) --timescale 1ns/1ps $(4) 2>&1 | tee $(3); \
	status=$${PIPESTATUS[0]}; \
	test $$status != 124 || echo "simulation: FAIL, stopped after $(NETLIST_TIMEOUT) s"; \
	exit $$status )

# Gate-level run without the cells' specify blocks. Their path delays are all
# zero, and their timing checks slow a run about tenfold.
netlist_gate_sim = $(call netlist_sim,$(1),$(2),$(3),-nospecify $(4))
