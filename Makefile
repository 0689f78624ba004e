# Variolite-CTE block

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD    ?= build
THREADS  ?= 8
SIGNOFF  ?= signoff
CONFIG   := signoff/cte.toml

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp

.PHONY: help ci bench early model test-model test-sram test-crc test-rate-switch check-placement check-final signoff lock

help:
	@echo "make ci                the landing checks (lock, design, bench, coverage, mutants, the bench's bad cases, flow to placement and its checks' bad cases, early sign-off)"
	@echo "make bench             signoff's lock, design, bench, coverage and mutants checks"
	@echo "make model             Murphi models of the replay and window rules (outside CI)"
	@echo "make place             the flow through detailed placement"
	@echo "make early             signoff --early on the placed database"
	@echo "make finish            the flow through the clock tree, routing and the final GDS"
	@echo "make signoff           the flow to GDS, the full sign-off run and the own checks (hours)"

# function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

lock:
	$(SIGNOFF) run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

model:
	$(MAKE) -C model/murphi model

test-model:
	$(MAKE) -C model test

include tests/tests.mk
include tests/gate.mk
include flow/flow.mk
include flow/backend.mk
include flow/rc.mk
include flow/views.mk

# placed design against the floorplan and scan targets
early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Every result from the sources: the flow to GDS, the full sign-off run and the project's own checks. The
# sign-off run and the own checks run side by side (SIGNOFF_JOBS at once, each check's log kept whole), each
# runs even when another fails, and the target fails at the end if any did.
SIGNOFF_OWN := check-clock-tree check-final test-scan-flush test-gate-xprop test-reset-sweep test-gate-cases \
	test-rate-switch test-xprop check-clock-tree-cases test-logger-saturation test-logger-saturation-case \
	check-switch-gating check-switch-gating-case views check-views-cases test-logger-count check-eco-cases \
	check-clock-reroute check-clock-reroute-case check-clock-route-case
SIGNOFF_JOBS ?= 6
# threads of each check, so that the checks side by side stay within the machine's cores
CHECK_THREADS ?= 4
.PHONY: signoff-run
signoff-run:
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_DIR) --out $(BUILD)/signoff/full
signoff: finish
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-run $(SIGNOFF_OWN) \
		CLOCK_CHECK_ODB=$(FINAL_ODB) CLOCK_CHECK_SPEF=$(FINAL_SPEF) GATE_ODB=$(FINAL_ODB) SIGNOFF_ORDERED=1 \
		THREADS=$(CHECK_THREADS)
# Inside make signoff, the checks that read the sign-off run's timing reports or the views wait for them.
ifeq ($(SIGNOFF_ORDERED),1)
check-switch-gating check-switch-gating-case: signoff-run
check-views-cases: views
# the route check's case needs as much memory as the reroute stage's case: one after the other
check-clock-route-case: check-clock-reroute-case
endif

# placed checks on the final layout, SLVT share included
check-final: $(FINAL_ODB)
	$(MAKE) --no-print-directory check-placement PLACEMENT_CHECK_ODB=$(FINAL_ODB) \
		SCAN_ORDER_FILE=$(FLOW_REPORTS)/scan_chains_reordered.txt

ci: bench test-bench-cases test-model test-sram test-crc test-clk-switch test-xprop test-rate-switch \
	test-logger-saturation test-logger-saturation-case check-clock-reroute-results-cases \
	check-clock-reroute-verdict-cases place check-placement check-placement-cases check-flow-cases early
