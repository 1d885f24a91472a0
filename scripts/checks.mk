# Project checks

.PHONY: scan-sim xcheck lane-report clock-check slvt-check layer-check own-checks check-scripts-fail

PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks

# Layout under check
# The checks judge the final layout once it exists and the placed one until then. They never
# build a layout themselves, so a missing input fails the check.
CHECK_LAYOUT ?= $(if $(wildcard $(PNR_DIR)/6_final.def),$(PNR_DIR)/6_final,$(PNR_DIR)/3_place)
CHECK_NETLIST ?= $(CHECK_LAYOUT).v
CHECK_DEF ?= $(CHECK_LAYOUT).def
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
RTL_FILE_LIST ?= rtl/files.f

# Cell and macro models
# The kit ships RVT models only, so the LVT and SLVT cells get run-time copies under their
# own names, outside the repository.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CHECK_CELL_MODELS = $(KIT_CELL_MODELS) $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS_DIR)/models/$(vt)/%,$(KIT_CELL_MODELS)))
MACRO_MODELS := macros/fakeram7_64x256.sv macros/fakeregfile_128x64.sv

define vt_models
$(CHECKS_DIR)/models/$(1)/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $$(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef
$(foreach vt,L SL,$(eval $(call vt_models,$(vt))))

# Run a command into a log and show its progress lines: $(1) the command, $(2) the log,
# $(3) the pattern of the lines to show. The command's status is left in $$status.
run_logged = $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '$(3)' || true; }; status=$${PIPESTATUS[0]}

# Fail at once on a missing input: $(1) the check, $(2) the files
require_inputs = for file in $(2); do \
	    if [ ! -s $$file ]; then echo "FAIL $(1): missing input $$file"; exit 1; fi; \
	done

# RTL sources in file-list order
rtl_sources = $(shell sed -e 's\#//.*\#\#' -e '/^[[:space:]]*$$/d' $(1))

# Scan shift simulation
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan
scan-sim: $(filter-out $(KIT_CELL_MODELS),$(CHECK_CELL_MODELS))
	@$(call require_inputs,scan sim,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_DIR)
	@start=$$SECONDS; \
	echo "scan sim: tracing the chains of $(SCAN_NETLIST)"; \
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_TABLE=$(SCAN_DIR)/scan_chains.svh \
	    $(call run_logged,$(call check_layout_script,scripts/scan_trace.tcl),$(SCAN_DIR)/trace.log,^(FAIL )?scan trace); \
	trace=$$status; \
	if [ $$trace -ne 0 ] && [ $$trace -ne 2 ]; then echo "FAIL scan sim: the chain trace did not run (status $$trace)"; exit 1; fi; \
	echo "scan sim: shifting every chain of $(SCAN_NETLIST)"; \
	$(call run_logged,$(call check_simulate,scan_shift_tb,$(call check_include,$(SCAN_DIR)) scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS)),$(SCAN_DIR)/sim.log,^(SCAN )?(PASS|FAIL|scan sim)|scan sim:); \
	simulation=$$status; \
	echo "scan sim: $$((SECONDS - start)) s"; \
	failed=0; \
	if [ $$simulation -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
	    echo "FAIL scan sim: a chain missed its pattern or length, see $(SCAN_DIR)/sim.log (status $$simulation)"; failed=1; fi; \
	if [ $$trace -ne 0 ]; then echo "FAIL scan sim: the netlist's chains differ from $(SCAN_CHAINS), see $(SCAN_DIR)/trace.log"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS scan sim: every chain of $(SCAN_NETLIST) shifts its pattern after exactly its length"

# Reset unknown-state simulation, on the RTL and on the netlist
XCHECK_NETLIST ?= $(CHECK_NETLIST)
XCHECK_RTL ?= $(call rtl_sources,$(RTL_FILE_LIST))
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
xcheck_run = echo "xcheck: $(1)"; \
	$(call run_logged,$(call check_simulate,xcheck_tb,scripts/xcheck_tb.sv $(2) $(MACRO_MODELS)),$(XCHECK_DIR)/$(1).log,^(XCHECK )?(PASS|FAIL)|xcheck:); \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(1).log; then \
	    echo "FAIL xcheck: $(1), see $(XCHECK_DIR)/$(1).log (status $$status)"; failed=1; fi
xcheck: $(filter-out $(KIT_CELL_MODELS),$(CHECK_CELL_MODELS))
	@$(call require_inputs,xcheck,$(XCHECK_NETLIST) $(XCHECK_RTL))
	@mkdir -p $(XCHECK_DIR)
	@start=$$SECONDS; failed=0; \
	$(call xcheck_run,rtl,$(XCHECK_RTL)); \
	$(call xcheck_run,netlist,$(XCHECK_NETLIST)); \
	echo "xcheck: $$((SECONDS - start)) s"; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS xcheck: no control output unknown after any reset, in the RTL and $(XCHECK_NETLIST)"

# Failure runs of the checks on bad inputs
# Each bad input is made afresh from a good one, and each check must fail on it. The target
# fails when a check passes a bad input.
BAD_DIR ?= $(CHECKS_DIR)/bad
# A run counts as detected only when the check itself printed a FAIL line, so that a run
# that could not start at all is not taken for a detection.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
expect_failure = echo "check-scripts-fail: $(1)"; \
	if $(2) > $(BAD_DIR)/$(3).log 2>&1; then \
	    echo "MISSED $(1): the check passed, see $(BAD_DIR)/$(3).log"; missed=$$((missed + 1)); \
	elif ! grep -q -E '^FAIL ' $(BAD_DIR)/$(3).log; then \
	    echo "MISSED $(1): the check ended without its own FAIL line, see $(BAD_DIR)/$(3).log"; missed=$$((missed + 1)); \
	else \
	    grep -E '^FAIL ' $(BAD_DIR)/$(3).log | head -3 | sed 's/^/    /'; echo "detected: $(1)"; detected=$$((detected + 1)); \
	fi
BAD_RTL_DIR = $(BAD_DIR)/rtl
BAD_RESET_FILE := rtl/snoop_ingress.sv
BAD_RESET_LINE := credits_owed <= 3'(DEPTH);
check-scripts-fail:
	@$(call require_inputs,check-scripts-fail,$(CHECK_NETLIST) $(SCAN_CHAINS))
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_RTL_DIR)
	@echo "check-scripts-fail: making the bad inputs from $(CHECK_LAYOUT)"
	@tclsh scripts/scan_break.tcl bypass 5 300 $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD_DIR)/scan_bypass.v
	@tclsh scripts/scan_break.tcl cross 12 13 400 $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD_DIR)/scan_cross.v
	@cp $(call rtl_sources,$(RTL_FILE_LIST)) $(BAD_RTL_DIR)/
	@test "$$(grep -c -F "$(BAD_RESET_LINE)" $(BAD_RESET_FILE))" = 1 || { echo "FAIL check-scripts-fail: no single reset line to remove in $(BAD_RESET_FILE)"; exit 1; }
	@grep -v -F "$(BAD_RESET_LINE)" $(BAD_RESET_FILE) > $(BAD_RTL_DIR)/$(notdir $(BAD_RESET_FILE))
	@echo "check-scripts-fail: $(BAD_RESET_FILE) without its reset of credits_owed"
	@missed=0; detected=0; \
	$(call expect_failure,scan sim on a chain that bypasses one flop,$(CHECK_MAKE) scan-sim SCAN_NETLIST=$(BAD_DIR)/scan_bypass.v SCAN_DIR=$(BAD_DIR)/scan_bypass,scan_bypass); \
	$(call expect_failure,scan sim on two chains that swap a scan input,$(CHECK_MAKE) scan-sim SCAN_NETLIST=$(BAD_DIR)/scan_cross.v SCAN_DIR=$(BAD_DIR)/scan_cross,scan_cross); \
	$(call expect_failure,scan sim without its chain list,$(CHECK_MAKE) scan-sim SCAN_CHAINS=$(BAD_DIR)/none.txt SCAN_DIR=$(BAD_DIR)/scan_none,scan_none); \
	$(call expect_failure,xcheck on RTL with one register's reset removed,$(CHECK_MAKE) xcheck XCHECK_RTL="$(addprefix $(BAD_RTL_DIR)/,$(notdir $(call rtl_sources,$(RTL_FILE_LIST))))" XCHECK_DIR=$(BAD_DIR)/xcheck,xcheck_reset); \
	echo "check-scripts-fail: $$detected detected, $$missed missed"; \
	test $$missed -eq 0
