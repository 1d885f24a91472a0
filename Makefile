# xdec build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth eqcheck bench ci-bench early signoff ci FORCE

all: synth

# Tool recipes and layout stages
include tools/tools.mk
-include tools/pnr.mk
-include tools/handoff.mk
-include flow/flow.mk
-include model/model.mk
-include formal/formal.mk
-include tools/checks.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include release.mk

SIGNOFF_CONFIG := signoff/xdec.toml
SIGNOFF_OUT ?= build/signoff-make
SIGNOFF_JOBS ?= $(shell nproc)
# A whole run at about 110,000 instances needs about 36 GB at full width, so it runs on 4 cores.
SIGNOFF_FULL_JOBS ?= 4
# Extra flags of the whole run, for example --record to write runs/signoff.csv from it
SIGNOFF_FLAGS ?=
BENCH_CHECKS := lock,design,bench,coverage,mutants
# CI runs the bench and coverage alone; the mutant draw (about 15 min) and the constraint audits of
# the early run (about 25 min) run in every whole sign-off, and on demand as make bench and make early.
CI_BENCH_CHECKS := lock,design,bench,coverage
PLACED_DEF ?= build/pnr/3_place.def
FINAL_TARGET ?= layout

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the placed netlist with the RTL
eqcheck: equivalence

# Testbench on the RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

# Testbench and coverage alone, for CI
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_BENCH_CHECKS) --out $(SIGNOFF_OUT)/ci-bench

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Layout to GDS and the whole sign-off
# Both the sign-off command and the project's own checks always run, and either failure fails the target.
# The own timing checks read the parasitics that the sign-off command extracted at each corner, so
# that the lane report and the clock check time the layout as sign-off does.
SIGNOFF_SPEF = $(SIGNOFF_OUT)/full/parasitics/CORNER.spef
signoff: synth
	$(MAKE) $(FINAL_TARGET)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF=$(SIGNOFF_SPEF) || status=1; \
	exit $$status

# Continuous integration
# Steps run in order and the first failure ends the run.
CI_STEPS := formal synth ci-bench place check-floorplan eqcheck
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step failed after $$((SECONDS - start)) s"; break; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
