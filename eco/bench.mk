# ECO 1 testbench runs

ECO_BENCH_OUT ?= build/checks/eco_bench
ECO_BENCH_RUN := +test=bist +seed=7

# Sources of the patched bench on the patched RTL, and on release 1.3's RTL
ECO_BENCH_SOURCES = $(foreach file,$(BENCH_SOURCES),$(if $(filter rtl/% tb/% model/%,$(file)),$(ECO_COPY)/$(file),$(file)))
ECO_BENCH_RELEASED = $(foreach file,$(BENCH_SOURCES),$(if $(filter tb/% model/%,$(file)),$(ECO_COPY)/$(file),$(file)))

# Offsets at which the patched bench must fail on release 1.3's RTL. The pin edge at the rise
# of bist_done is lost there, and at offset +1 a ray taken two edges after the pin edge is
# walked while BIST runs, which also leaves the pin-started case at +1 unchecked.
ECO_BENCH_BAD_LINES := \
	'offset +0 after a pin-started run .*expected 1 run to follow, saw 0 runs' \
	'offset +1 after a packet-started run, the run by pin that follows: bist_done fell at edge [0-9]* while ray' \
	'offset +1 after a pin-started run: not checked'

.PHONY: check-eco-bench check-eco-bench-bad

check-eco-bench: eco-sources $(NETLIST_OUT)/cells.v
	@echo "eco bench: the patched bench's BIST run on the patched RTL"
	@$(call bench_run,$(ECO_BENCH_OUT)/patched,$(ECO_BENCH_SOURCES),,$(ECO_BENCH_RUN))
	@grep "BIST edge sweep\|BIST pin edge" $(ECO_BENCH_OUT)/patched/sim.log
	@test "$$(grep -c 'BIST edge sweep, offset [-+][0-9]*: packet run done' $(ECO_BENCH_OUT)/patched/sim.log)" = 9 \
	  || { echo "eco bench: FAIL, the edge sweep did not pass all nine offsets"; exit 1; }
	@echo "eco bench: PASS"

check-eco-bench-bad: eco-sources $(NETLIST_OUT)/cells.v
	@echo "eco bench: the patched bench's BIST run on release 1.3's RTL"
	@if $(call bench_run,$(ECO_BENCH_OUT)/released,$(ECO_BENCH_RELEASED),,$(ECO_BENCH_RUN)); then \
	  echo "eco bench: FAIL, the patched bench passed on release 1.3's RTL"; exit 1; fi
	@grep "ERROR" $(ECO_BENCH_OUT)/released/sim.log | head -8
	@for line in $(ECO_BENCH_BAD_LINES); do \
	  grep -q "ERROR: BIST edge sweep, $$line" $(ECO_BENCH_OUT)/released/sim.log \
	    || { echo "eco bench: FAIL, no ERROR line matching: $$line"; exit 1; }; \
	done
	@test "$$(grep 'ERROR: BIST edge sweep' $(ECO_BENCH_OUT)/released/sim.log | grep -c -e 'offset +0 after a pin' -e 'offset +1 after a p')" = 3 \
	  || { echo "eco bench: FAIL, the sweep reported the expected offsets more than once"; exit 1; }
	@test "$$(awk '/ERROR: BIST edge sweep, offset \+0 after a pin/ { inside = 1 } \
	    /ERROR:/ && !/ERROR: BIST edge sweep, offset \+(0 after a pin|1 after a p)/ && !/ERROR: .*: test bist failed/ && \
	    !(inside && /ERROR: ray [0-9]*: /) { print } \
	    /ERROR: BIST edge sweep, offset \+1 after a pin/ { inside = 0 }' $(ECO_BENCH_OUT)/released/sim.log | wc -l)" = 0 \
	  || { echo "eco bench: FAIL, the run also failed outside the expected offsets"; exit 1; }
	@echo "eco bench: the patched bench fails on release 1.3's RTL at the expected offsets"
