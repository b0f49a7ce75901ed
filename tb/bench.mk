# Testbench runs beside sign-off's, on the RTL in the simulator

BENCH_OUT ?= build/checks/bench
# The SRAM models come after the bench's packages, so that the fault package's define reaches them
BENCH_SOURCES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/trombone_rcu.json) \
	$(call macro_models,trombone_rcu)
BENCH_MONITOR := tb/rcu_lane_monitor.sv
BIST_COMPARE_BAD := tests/cases/bist_compare_stuck/lane_bist.sv
BIST_STUCK_BIT := tests/cases/bist_stuck_bit
DIRECTORY_BAD := tests/cases/directory_room_wait_lost/lane_gather.sv

.PHONY: check-bist-faults check-bist-faults-bad check-directory-bad bench-monitor

# One run of the testbench, which must end with its pass line, logged in its folder
# $(1) folder, $(2) design and bench, $(3) files after them, $(4) plusargs
bench_run = mkdir -p $(1) && echo "bench: $(4), log in $(1)/sim.log" && \
	printf '%s\n' $(NETLIST_OUT)/cells.v $(2) $(3) > $(1)/files.f && \
	$(call netlist_sim,$(1)/files.f,trombone_rcu_tb,$(1)/sim.log,$(4)) > /dev/null && \
	{ tail -5 $(1)/sim.log | grep -q "^BENCH PASS" || { echo "bench: FAIL, no pass line in $(1)/sim.log"; exit 1; }; }

# ---------------------------------------------------------------------------
# Memory BIST with a stuck bit in each of the 43 SRAMs in turn

check-bist-faults: $(NETLIST_OUT)/cells.v
	@echo "bist faults: a stuck bit in every SRAM in turn"
	@$(call bench_run,$(BENCH_OUT)/bist_faults,$(BENCH_SOURCES),,+test=bist_faults +seed=13)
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
	@if $(call bench_run,$(BENCH_OUT)/bist_compare_bad,$(patsubst rtl/lane/lane_bist.sv,$(BIST_COMPARE_BAD),$(BENCH_SOURCES)),,+test=bist_faults +seed=13); then \
	  echo "bist faults: passed a BIST whose bank 4 compare is stuck at pass"; exit 1; fi
	@test "$$(grep -c 'ERROR: BIST with a fault in u_lane[0-3].*g_bank\[4\].*bist_fail is 0 with a stuck bit' $(BENCH_OUT)/bist_compare_bad/sim.log)" = 4 \
	  || { echo "bist faults: the stuck compare was not found in all four lanes"; exit 1; }
	@echo "bist faults: a stuck bit planted by plusarg in the plain BIST run"
	@if $(call bench_run,$(BENCH_OUT)/bist_stuck_bit,$(BENCH_SOURCES),,+test=bist +seed=7 "+sram_fault=$$(cat $(BIST_STUCK_BIT)/stuck.txt)"); then \
	  echo "bist faults: the BIST run passed with a stuck bit"; exit 1; fi
	@grep -q "ERROR: BIST pin: bist_fail is high" $(BENCH_OUT)/bist_stuck_bit/sim.log \
	  || { echo "bist faults: the run with a stuck bit failed for another reason"; exit 1; }
	@echo "bist faults: a fault that names no SRAM"
	@if $(call bench_run,$(BENCH_OUT)/bist_nowhere,$(BENCH_SOURCES),,+test=bist +seed=7 "+sram_fault=$$(cat $(BIST_STUCK_BIT)/nowhere.txt)"); then \
	  echo "bist faults: a fault that names no SRAM passed"; exit 1; fi
	@grep -q "ERROR: fault .* taken by 0 SRAMs" $(BENCH_OUT)/bist_nowhere/sim.log \
	  || { echo "bist faults: the fault that names no SRAM failed for another reason"; exit 1; }
	@echo "bist faults: the bad inputs fail as expected"

# ---------------------------------------------------------------------------
# The full-directory phase must fail on a gather that loses a denied allocation

check-directory-bad: $(NETLIST_OUT)/cells.v
	@echo "directory: a gather that goes on after a denied allocation"
	@if $(call bench_run,$(BENCH_OUT)/directory_bad,$(patsubst rtl/lane/lane_gather.sv,$(DIRECTORY_BAD),$(BENCH_SOURCES)),,+test=directory +seed=12); then \
	  echo "directory: passed a gather that loses a denied allocation"; exit 1; fi
	@sed -n '/lattice scene/,$$p' $(BENCH_OUT)/directory_bad/sim.log | grep -m1 "ERROR: ray [0-9]*:" \
	  || { echo "directory: the bad gather failed, but not on a record of the full directory"; exit 1; }
	@echo "directory: the bad gather fails as expected"

# ---------------------------------------------------------------------------
# The review run must fail on a descent that saturates t before rounding it to the step

ROUND_UP_BAD := tests/cases/round_up_saturated/lane_descend.sv

.PHONY: check-round-up-bad
check-round-up-bad: $(NETLIST_OUT)/cells.v
	@echo "round-up: a descent that masks the saturated sum, below t near the end of its range"
	@if $(call bench_run,$(BENCH_OUT)/round_up_bad,$(patsubst rtl/lane/lane_descend.sv,$(ROUND_UP_BAD),$(BENCH_SOURCES)),,+test=review_a +seed=10); then \
	  echo "round-up: passed a descent whose round-up falls below t"; exit 1; fi
	@grep "ERROR: round-up" $(BENCH_OUT)/round_up_bad/sim.log
	@grep -q "ERROR: round-up shift 14, 5 below the brick, entry t 0xfc281 .*: no record for ray" $(BENCH_OUT)/round_up_bad/sim.log \
	  || { echo "round-up: the bad descent gave a record for entry t 0xfc281 at step shift 14"; exit 1; }
	@test "$$(grep "ERROR:" $(BENCH_OUT)/round_up_bad/sim.log | grep -v "ERROR: round-up shift .*: no record for ray" \
	  | grep -vc "test review_a failed")" = 0 \
	  || { echo "round-up: the bad descent also failed for another reason"; exit 1; }
	@echo "round-up: the bad descent fails as expected"

# ---------------------------------------------------------------------------
# Workload and directory runs with the lane monitor bound in, for the figures that only
# internal signals give

bench-monitor: $(NETLIST_OUT)/cells.v
	@$(call bench_run,$(BENCH_OUT)/monitor_workload,$(BENCH_SOURCES),$(BENCH_MONITOR),+test=workload)
	@grep -E "FIGURE|monitor|counters after" $(BENCH_OUT)/monitor_workload/sim.log
	@$(call bench_run,$(BENCH_OUT)/monitor_directory,$(BENCH_SOURCES),$(BENCH_MONITOR),+test=directory +seed=12)
	@grep -E "full directory" $(BENCH_OUT)/monitor_directory/sim.log

# ---------------------------------------------------------------------------
# The idle run must fail on an SRAM or clock gate left on while idle

IDLE_BANK_BAD := tests/cases/idle_brick_bank_enable/lane_brick_store.sv
IDLE_QUEUE_BAD := tests/cases/idle_queue_enable/rcu_sram_64x256.sv
IDLE_GATE_BAD := tests/cases/idle_miss_gate_enable/lane_miss.sv
IDLE_GATES := tb/rcu_idle_gates.sv

.PHONY: check-idle-bad

# $(1) folder, $(2) pattern of the SRAMs that must be named, $(3) how many
idle_bad_verdict = grep "ERROR: idle:" $(1)/sim.log | head -4; \
	test "$$(grep -c "ERROR: idle: SRAM $(2) is on at clk_core cycle" $(1)/sim.log)" -ge $(3) \
	  || { echo "idle: the bad enable failed the run, but the check did not name all $(3) SRAMs"; exit 1; }; \
	test "$$(grep "ERROR: idle:" $(1)/sim.log | grep -vc "ERROR: idle: SRAM $(2) is on")" = 0 \
	  || { echo "idle: the check also named a cell without the bad enable"; exit 1; }

check-idle-bad: $(NETLIST_OUT)/cells.v
	@echo "idle: brick bank 5 enabled in every cycle, in every lane"
	@if $(call bench_run,$(BENCH_OUT)/idle_bank_bad,$(patsubst rtl/lane/lane_brick_store.sv,$(IDLE_BANK_BAD),$(BENCH_SOURCES)),,+test=idle +seed=2); then \
	  echo "idle: passed with brick bank 5 enabled while idle"; exit 1; fi
	@$(call idle_bad_verdict,$(BENCH_OUT)/idle_bank_bad,.*u_lane[0-3]\.u_brick_store\.g_bank\[5\]\.u_sram\.u_macro,4)
	@echo "idle: ray queue SRAM enabled whenever test_mode is low"
	@if $(call bench_run,$(BENCH_OUT)/idle_queue_bad,$(patsubst rtl/common/rcu_sram_64x256.sv,$(IDLE_QUEUE_BAD),$(BENCH_SOURCES)),,+test=idle +seed=2); then \
	  echo "idle: passed with the ray queue SRAM enabled while idle"; exit 1; fi
	@$(call idle_bad_verdict,$(BENCH_OUT)/idle_queue_bad,.*u_queue\.u_sram\.u_macro,1)
	@echo "idle: miss entries' clock gate enabled in every cycle, in every lane"
	@if $(call bench_run,$(BENCH_OUT)/idle_gate_bad,$(patsubst rtl/lane/lane_miss.sv,$(IDLE_GATE_BAD),$(BENCH_SOURCES)),$(IDLE_GATES),+test=idle +seed=2 +idle_gates); then \
	  echo "idle: passed with a clock gate enabled while idle"; exit 1; fi
	@grep "ERROR: idle:" $(BENCH_OUT)/idle_gate_bad/sim.log | head -4
	@test "$$(grep -c "ERROR: idle: clock gate .*u_lane[0-3]\.u_miss\.u_miss_gate\.u_icg is on at clk_core cycle" $(BENCH_OUT)/idle_gate_bad/sim.log)" -ge 4 \
	  || { echo "idle: the bad gate failed the run, but the check did not name all four lanes' gates"; exit 1; }
	@test "$$(grep "ERROR: idle:" $(BENCH_OUT)/idle_gate_bad/sim.log | grep -vc "u_miss\.u_miss_gate\.u_icg is on")" = 0 \
	  || { echo "idle: the check also named a cell without the bad enable"; exit 1; }
	@echo "idle: the bad enables fail as expected"

# ---------------------------------------------------------------------------
# Every run with the idle check bound into each clock gate cell as well

BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/trombone_rcu.json"))["bench"]["plusargs"]))')

.PHONY: check-idle-gates
check-idle-gates: $(NETLIST_OUT)/cells.v
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	  $(call bench_run,$(BENCH_OUT)/idle_gates/$$name,$(BENCH_SOURCES),$(IDLE_GATES),$$args +idle_gates) || exit 1; \
	  grep -h "idle: [0-9]* stretches" $(BENCH_OUT)/idle_gates/$$name/sim.log; \
	done
	@echo "idle: every run passed with the check on every SRAM and clock gate"
