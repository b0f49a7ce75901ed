# Functional ECO 1 on the routed top: a BIST pin edge at the end of a pin run

ECO_NAME := trombone_rcu_eco1
ECO_OUT := build/eco
ECO_COPY := $(ECO_OUT)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_DESIGN := $(ECO_OUT)/$(ECO_NAME).json

.PHONY: eco-sources

# Copy the released sources and apply the patches
# The copy is replaced only when its content changes, so that stages stamped
# on it are kept.
eco-sources:
	@rm -rf $(ECO_OUT)/src.new && mkdir -p $(ECO_OUT)/src.new
	@cp -r rtl tb model $(ECO_OUT)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_OUT)/src.new < $$patch \
	    || { echo "eco: FAIL, $$patch does not apply to the released sources"; exit 1; }; \
	done
	@if diff -r -q $(ECO_OUT)/src.new $(ECO_COPY) > /dev/null 2>&1; then \
	  rm -rf $(ECO_OUT)/src.new; echo "eco: patched copy in $(ECO_COPY) unchanged"; \
	else \
	  rm -rf $(ECO_COPY) && mv $(ECO_OUT)/src.new $(ECO_COPY) && echo "eco: patched copy in $(ECO_COPY)"; \
	fi
	@python3 eco/design.py designs/trombone_rcu.json $(ECO_COPY) $(ECO_DESIGN)

# Layout, testbench runs, equivalence, own checks and hand-off views of the ECO
include eco/layout.mk
include eco/bench.mk
include eco/equivalence.mk
include eco/checks.mk
