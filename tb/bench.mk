# Testbench runs beside sign-off's, on the RTL in the simulator

BENCH_OUT ?= build/checks/bench
BENCH_SOURCES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/trombone_rcu.json)
BENCH_FAULTS := tb/rcu_sram_fault_pkg.sv
BENCH_MONITOR := tb/rcu_lane_monitor.sv
BIST_COMPARE_BAD := tests/cases/bist_compare_stuck/lane_bist.sv
BIST_STUCK_BIT := tests/cases/bist_stuck_bit
DIRECTORY_BAD := tests/cases/directory_room_wait_lost/lane_gather.sv

.PHONY: check-bist-faults check-bist-faults-bad check-directory-bad bench-monitor

# One run of the testbench, which must end with its pass line, logged in its folder
# $(1) folder, $(2) files ahead of the design, $(3) design and bench, $(4) files after them, $(5) plusargs
bench_run = mkdir -p $(1) && echo "bench: $(5), log in $(1)/sim.log" && \
	printf '%s\n' $(NETLIST_OUT)/cells.v $(2) $(3) $(4) > $(1)/files.f && \
	$(call netlist_sim,$(1)/files.f,trombone_rcu_tb,$(1)/sim.log,$(5)) > /dev/null && \
	{ tail -5 $(1)/sim.log | grep -q "^BENCH PASS" || { echo "bench: FAIL, no pass line in $(1)/sim.log"; exit 1; }; }

# ---------------------------------------------------------------------------
# Memory BIST with a stuck bit in each of the 43 SRAMs in turn

check-bist-faults: $(NETLIST_OUT)/cells.v
	@echo "bist faults: a stuck bit in every SRAM in turn"
	@$(call bench_run,$(BENCH_OUT)/bist_faults,$(BENCH_FAULTS),$(BENCH_SOURCES),,+test=bist_faults +seed=13)
	@grep -E "fault:|bist_fail" $(BENCH_OUT)/bist_faults/sim.log
	@test "$$(grep -c ': bist_fail 1 after' $(BENCH_OUT)/bist_faults/sim.log)" = 43 \
	  || { echo "bist faults: FAIL, BIST did not fail exactly 43 times"; exit 1; }
	@test "$$(grep -c ': bist_fail 0 after' $(BENCH_OUT)/bist_faults/sim.log)" = 6 \
	  || { echo "bist faults: FAIL, BIST did not pass exactly 6 times"; exit 1; }
	@echo "bist faults: PASS, each of the 43 SRAMs failed BIST alone, and the 6 runs without a fault passed"

# A lane whose bank 4 compare is stuck at pass, a stuck bit in the plain BIST run, and a
# fault whose place names no SRAM must each fail
check-bist-faults-bad: $(NETLIST_OUT)/cells.v
	@echo "bist faults: bank 4 compare stuck at pass"
	@if $(call bench_run,$(BENCH_OUT)/bist_compare_bad,$(BENCH_FAULTS),$(patsubst rtl/lane/lane_bist.sv,$(BIST_COMPARE_BAD),$(BENCH_SOURCES)),,+test=bist_faults +seed=13); then \
	  echo "bist faults: passed a BIST whose bank 4 compare is stuck at pass"; exit 1; fi
	@test "$$(grep -c 'ERROR: BIST with a fault in u_lane[0-3].*g_bank\[4\].*bist_fail is 0 with a stuck bit' $(BENCH_OUT)/bist_compare_bad/sim.log)" = 4 \
	  || { echo "bist faults: the stuck compare was not found in all four lanes"; exit 1; }
	@echo "bist faults: a stuck bit planted by plusarg in the plain BIST run"
	@if $(call bench_run,$(BENCH_OUT)/bist_stuck_bit,$(BENCH_FAULTS),$(BENCH_SOURCES),,+test=bist +seed=7 "+sram_fault=$$(cat $(BIST_STUCK_BIT)/stuck.txt)"); then \
	  echo "bist faults: the BIST run passed with a stuck bit"; exit 1; fi
	@grep -q "ERROR: BIST pin: bist_fail is high" $(BENCH_OUT)/bist_stuck_bit/sim.log \
	  || { echo "bist faults: the run with a stuck bit failed for another reason"; exit 1; }
	@echo "bist faults: a fault that names no SRAM"
	@if $(call bench_run,$(BENCH_OUT)/bist_nowhere,$(BENCH_FAULTS),$(BENCH_SOURCES),,+test=bist +seed=7 "+sram_fault=$$(cat $(BIST_STUCK_BIT)/nowhere.txt)"); then \
	  echo "bist faults: a fault that names no SRAM passed"; exit 1; fi
	@grep -q "ERROR: fault .* taken by 0 SRAMs" $(BENCH_OUT)/bist_nowhere/sim.log \
	  || { echo "bist faults: the fault that names no SRAM failed for another reason"; exit 1; }
	@echo "bist faults: the bad inputs fail as expected"

# ---------------------------------------------------------------------------
# The full-directory phase must fail on a gather that loses a denied allocation

check-directory-bad: $(NETLIST_OUT)/cells.v
	@echo "directory: a gather that goes on after a denied allocation"
	@if $(call bench_run,$(BENCH_OUT)/directory_bad,,$(patsubst rtl/lane/lane_gather.sv,$(DIRECTORY_BAD),$(BENCH_SOURCES)),,+test=directory +seed=12); then \
	  echo "directory: passed a gather that loses a denied allocation"; exit 1; fi
	@sed -n '/lattice scene/,$$p' $(BENCH_OUT)/directory_bad/sim.log | grep -m1 "ERROR: ray [0-9]*:" \
	  || { echo "directory: the bad gather failed, but not on a record of the full directory"; exit 1; }
	@echo "directory: the bad gather fails as expected"

# ---------------------------------------------------------------------------
# Workload and directory runs with the lane monitor bound in, for the figures that only
# internal signals give

bench-monitor: $(NETLIST_OUT)/cells.v
	@$(call bench_run,$(BENCH_OUT)/monitor_workload,,$(BENCH_SOURCES),$(BENCH_MONITOR),+test=workload)
	@grep -E "FIGURE|monitor|counters after" $(BENCH_OUT)/monitor_workload/sim.log
	@$(call bench_run,$(BENCH_OUT)/monitor_directory,,$(BENCH_SOURCES),$(BENCH_MONITOR),+test=directory +seed=12)
	@grep -E "full directory" $(BENCH_OUT)/monitor_directory/sim.log
