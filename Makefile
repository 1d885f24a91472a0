# xdec build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth eqcheck bench ci-bench early ci-early signoff ci FORCE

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
PLACED_DEF ?= build/pnr/3_place.def
FINAL_TARGET ?= layout

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the placed netlist with the RTL
eqcheck: equivalence

# Testbench on the RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants for CI, on part of the cores
# CI runs this beside synthesis, placement and the early run.
CI_BENCH_JOBS ?= $(shell echo $$(( ($$(nproc) + 1) / 2 )))
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_BENCH_JOBS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/ci-bench

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# The early run for CI, on the design that CI placed just before
# It names no prerequisite, so it leaves the stages' sums to the equivalence step beside it, and
# it fails when the placed design is missing.
CI_EARLY_JOBS ?= 4
ci-early:
	test -f $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/ci-early

# Layout to GDS and the whole sign-off
# The project's own checks run once the sign-off command ends, whatever its verdict, and any
# failure fails the target. The own timing checks read the parasitics that the sign-off command
# extracted at each corner, so that the lane report and the clock check time the layout as
# sign-off does.
SIGNOFF_SPEF = $(SIGNOFF_OUT)/full/parasitics/CORNER.spef
signoff: synth
	$(MAKE) $(FINAL_TARGET)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; start=$$SECONDS; \
	echo "signoff: xdec, $(SIGNOFF_FULL_JOBS) jobs"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full \
	    > $(SIGNOFF_OUT)/full.log 2>&1 || status=1; \
	cat $(SIGNOFF_OUT)/full.log; \
	echo "signoff: the run ended after $$((SECONDS - start)) s"; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF=$(SIGNOFF_SPEF) || status=1; \
	exit $$status

# Continuous integration
# The proofs, bench, coverage and mutants run beside synthesis and placement, and the early run
# beside equivalence once the design is placed. The first failure in a branch ends that branch.
ci:
	CI_LOG_DIR=build/ci scripts/ci.sh

FORCE:
