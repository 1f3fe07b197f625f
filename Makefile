# Greenling-DDRC build and sign-off.
SHELL := /bin/bash
PROJECT := $(CURDIR)
BUILD := build
JOBS ?= 8
SIGNOFF_CONFIG := signoff/ddrc.toml

export PROJECT BUILD

.PHONY: all ci signoff-function signoff-early signoff signoff-run clean

all: bench

include tb/bench.mk
include tb/checks.mk
include model/model.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk

# SIGNOFF, CI SUBSET
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/function

signoff-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/early

# Every step runs, and the closing line counts them.
CI_STEPS := signoff-function place-check signoff-early floorplan-check floorplan-check-fault

# The geometry of the clock route under windows (flow/scripts/clock_windows.py)
# on random inputs, and once with a bad result handed in on purpose, which
# must fail. It tests a build script, so it stays out of CI; the windows
# are judged by the clock route's own checks in the ECO.
.PHONY: clock-windows-test clock-windows-test-fault
clock-windows-test:
	python3 tests/flow/clock_windows_test.py

clock-windows-test-fault:
	@if python3 tests/flow/clock_windows_test.py --fault; then \
	  echo "clock-windows-test-fault: the test passed bad results"; exit 1; fi; \
	echo "clock-windows-test-fault: the test failed on bad results, as it must"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step JOBS=$(JOBS); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF EXTRACTION
# Sign-off's own per-corner parasitics of a run's final database, made by
# the command's extraction alone and kept while that database's hash is in
# its report. The ECO repairs on them and the views hand them off.
SIGNOFF_EXTRACT = $(BUILD)/signoff/extract-$(FLOW_VARIANT)

.PHONY: signoff-extract
signoff-extract:
	@odb=$(FLOW_RESULTS)/6_final.odb; \
	test -s $$odb || { echo "signoff-extract: $(FLOW_VARIANT) has no 6_final.odb"; exit 1; }; \
	hash=$$(sha256sum $$odb | cut -d' ' -f1); \
	if grep -qs "\"$$hash\"" $(SIGNOFF_EXTRACT)/report.json; then \
	  echo "signoff-extract: extraction of $(FLOW_VARIANT) kept"; exit 0; \
	fi; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics -j $(JOBS) --out $(SIGNOFF_EXTRACT) \
	  > $(BUILD)/signoff/extract-$(FLOW_VARIANT).log 2>&1; \
	grep -E "parasitics" $(BUILD)/signoff/extract-$(FLOW_VARIANT).log; \
	grep -q "^PASS  parasitics" $(BUILD)/signoff/extract-$(FLOW_VARIANT).log && grep -qs "\"$$hash\"" $(SIGNOFF_EXTRACT)/report.json || \
	  { echo "signoff-extract: sign-off's extraction of $(FLOW_VARIANT) failed"; exit 1; }

# SIGNOFF, WHOLE RUN
# The command judges the routed design after the ECO stage; our own scripts
# cover the rest. FLOW_VARIANT names the run, and its ECO run is judged.

# Every step runs, and the closing line counts them: the hand-off views and
# their checks, which the command compares with handoff/, the command, the
# four-state and scan simulations on the final netlist, the flow's own
# checks, and each own check once on a bad input. The steps read the ECO
# run's database through CHECK_ODB, so that no step starts a flow of its
# own on the ECO run.
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_CHECKS = NETLIST=$(FINAL_NETLIST) CHECK_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef
SIGNOFF_STEPS := views views-check views-check-fault signoff-run fourstate scan-sim flow-checks fourstate-fault \
  scan-sim-fault flow-checks-fault

signoff: eco
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$${step#views}" != "$$step" ]; then vars="FLOW_VARIANT=$(ECO_VARIANT)"; else vars="$(FINAL_CHECKS)"; fi; \
	  if $(MAKE) --no-print-directory $$step $$vars JOBS=$(JOBS); then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole run writes the record of runs/signoff.csv.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -j $(JOBS) --record --out $(BUILD)/signoff/ddrc

clean:
	rm -rf $(BUILD)/*
