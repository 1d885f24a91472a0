# Project checks

.PHONY: scan-sim xcheck lane-report clock-check slvt-check layer-check own-checks check-scripts-fail reset-check-fail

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

# End a check that stopped before its verdict with a FAIL line of its own: $(1) the check,
# $(2) the log
require_verdict = if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL ' $(2) || { tail -3 $(2); echo "FAIL $(1): stopped before its verdict, see $(2)"; }; exit 1; fi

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

# Timing of the layout under check
# A routed layout is timed on its parasitics file when CHECK_SPEF names one, else on
# parasitics extracted in the check's own session. Each corner and mode has a session of
# its own. CHECK_ROUTED=1 makes an unrouted layout fail.
CHECK_SPEF ?=
CHECK_ROUTED ?= 0
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
check_timing_env = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_ROUTED=$(CHECK_ROUTED)

# Per-lane skew report
LANE_DIR ?= $(CHECKS_DIR)/lanes
LANE_REPORT ?= build/reports/lane_report.tsv
lane-report:
	@$(call require_inputs,lane report,$(CHECK_DEF))
	@mkdir -p $(LANE_DIR) $(dir $(LANE_REPORT))
	@start=$$SECONDS; \
	for corner in $(CHECK_CORNERS); do \
	    echo "lanes: timing $(CHECK_DEF) at $$corner"; \
	    $(check_timing_env) CHECK_CORNER=$$corner LANE_OUTPUT=$(LANE_DIR)/$$corner.tsv \
	        $(call run_logged,$(call check_layout_script,scripts/lane_report.tcl),$(LANE_DIR)/$$corner.log,^(lanes|check):); \
	    $(call require_verdict,lane report,$(LANE_DIR)/$$corner.log); \
	done; \
	$(call run_logged,tclsh scripts/lane_merge.tcl $(LANE_REPORT) $(foreach corner,$(CHECK_CORNERS),$(LANE_DIR)/$(corner).tsv),$(LANE_DIR)/merge.log,.); \
	echo "lanes: $$((SECONDS - start)) s"; \
	$(call require_verdict,lane report,$(LANE_DIR)/merge.log)

# Core clock skew and insertion, and clock slew where the constraints limit it
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_FUNC_SDC ?= constraints/func.sdc
CLOCK_SHIFT_SDC ?= constraints/shift.sdc
clock-check:
	@$(call require_inputs,clock check,$(CHECK_DEF) $(CLOCK_FUNC_SDC) $(CLOCK_SHIFT_SDC))
	@mkdir -p $(CLOCK_DIR)
	@start=$$SECONDS; failed=0; \
	for mode in $(CHECK_MODES); do \
	    sdc=$$([ $$mode = func ] && echo $(CLOCK_FUNC_SDC) || echo $(CLOCK_SHIFT_SDC)); \
	    for corner in $(CHECK_CORNERS); do \
	        echo "clock check: timing $(CHECK_DEF) in $$mode mode at $$corner"; \
	        $(check_timing_env) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc \
	            $(call run_logged,$(call check_layout_script,scripts/clock_check.tcl),$(CLOCK_DIR)/$$mode-$$corner.log,^(PASS |FAIL )?(clock check|check):); \
	        if [ $$status -ne 0 ]; then failed=1; \
	            grep -q '^FAIL ' $(CLOCK_DIR)/$$mode-$$corner.log || echo "FAIL clock check: $$mode $$corner stopped before its verdict, see $(CLOCK_DIR)/$$mode-$$corner.log"; fi; \
	    done; \
	done; \
	echo "clock check: $$((SECONDS - start)) s"; \
	test $$failed -eq 0

# SLVT share of the standard cells
SLVT_DIR ?= $(CHECKS_DIR)/slvt
slvt-check:
	@mkdir -p $(SLVT_DIR)
	@$(call run_logged,tclsh scripts/slvt_check.tcl $(CHECK_DEF),$(SLVT_DIR)/slvt.log,.); \
	$(call require_verdict,slvt check,$(SLVT_DIR)/slvt.log)

# Routing layers of the supply
LAYER_DIR ?= $(CHECKS_DIR)/layers
layer-check:
	@mkdir -p $(LAYER_DIR)
	@$(call run_logged,tclsh scripts/layer_check.tcl $(CHECK_DEF) $(TECH_LEF),$(LAYER_DIR)/layers.log,.); \
	$(call require_verdict,layer check,$(LAYER_DIR)/layers.log)

# Every project check on the final layout, for the sign-off
OWN_CHECKS := scan-sim xcheck lane-report clock-check slvt-check layer-check spare-report reset-check
FINAL_LAYOUT ?= $(PNR_DIR)/6_final
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check on $(FINAL_LAYOUT)"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_LAYOUT=$(FINAL_LAYOUT) CHECK_ROUTED=1; then \
	        passed=$$((passed + 1)); echo "own-checks: $$check passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "own-checks: $$check failed after $$((SECONDS - start)) s"; \
	    fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Failure runs of the checks on bad inputs
# Each bad input is made afresh from the layout under check, and each check must fail on
# it. A run counts as detected only when the check itself printed a FAIL line, so that a
# run that could not start at all is not taken for a detection. Where a fourth argument
# names the planted fault, a FAIL line must name it too, because the layout under check may
# fail that check already. The target fails when a bad input is not detected.
BAD_DIR ?= $(CHECKS_DIR)/bad
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
expect_failure = echo "$@: $(1)"; fault="$(4)"; \
	if $(2) > $(BAD_DIR)/$(3).log 2>&1; then \
	    echo "MISSED $(1): the check passed, see $(BAD_DIR)/$(3).log"; missed=$$((missed + 1)); \
	elif ! grep -q -E '^FAIL ' $(BAD_DIR)/$(3).log; then \
	    echo "MISSED $(1): the check ended without its own FAIL line, see $(BAD_DIR)/$(3).log"; missed=$$((missed + 1)); \
	elif [ -n "$$fault" ] && ! grep -E '^FAIL ' $(BAD_DIR)/$(3).log | grep -q -F "$$fault"; then \
	    echo "MISSED $(1): no FAIL line names $$fault, see $(BAD_DIR)/$(3).log"; missed=$$((missed + 1)); \
	else \
	    grep -E '^FAIL ' $(BAD_DIR)/$(3).log | head -3 | sed 's/^/    /'; echo "detected: $(1)"; detected=$$((detected + 1)); \
	fi
BAD_RTL_DIR = $(BAD_DIR)/rtl
BAD_RESET_FILE := rtl/snoop_ingress.sv
BAD_RESET_LINE := credits_owed <= 3'(DEPTH);
BAD_SLVT_CELLS := AO32x1 INVx1 SDFHx1
check_space := $(subst x, ,x)
BAD_CLOCK_SLEW := set_max_transition 20 -clock_path [all_clocks]
break_layout = BREAK_DEF=$(CHECK_DEF) BREAK_MODE=$(1) BREAK_OUTPUT=$(BAD_DIR)/$(1).def \
	$(call check_layout_script,scripts/layout_break.tcl) > $(BAD_DIR)/$(1).break.log 2>&1 \
	|| { tail -3 $(BAD_DIR)/$(1).break.log; echo "FAIL check-scripts-fail: no $(1) layout"; exit 1; }; \
	grep '^layout break:' $(BAD_DIR)/$(1).break.log
check-scripts-fail:
	@$(call require_inputs,check-scripts-fail,$(CHECK_NETLIST) $(CHECK_DEF) $(SCAN_CHAINS))
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_RTL_DIR)
	@echo "check-scripts-fail: making the bad inputs from $(CHECK_LAYOUT)"
	@tclsh scripts/scan_break.tcl bypass 5 300 $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD_DIR)/scan_bypass.v
	@tclsh scripts/scan_break.tcl cross 12 13 400 $(CHECK_NETLIST) $(SCAN_CHAINS) $(BAD_DIR)/scan_cross.v
	@cp $(call rtl_sources,$(RTL_FILE_LIST)) $(BAD_RTL_DIR)/
	@test "$$(grep -c -F "$(BAD_RESET_LINE)" $(BAD_RESET_FILE))" = 1 || { echo "FAIL check-scripts-fail: no single reset line to remove in $(BAD_RESET_FILE)"; exit 1; }
	@grep -v -F "$(BAD_RESET_LINE)" $(BAD_RESET_FILE) > $(BAD_RTL_DIR)/$(notdir $(BAD_RESET_FILE))
	@echo "check-scripts-fail: $(BAD_RESET_FILE) without its reset of credits_owed"
	@$(call break_layout,lane_delay)
	@$(call break_layout,clock_leaf)
	@{ cat $(CLOCK_FUNC_SDC); echo '$(BAD_CLOCK_SLEW)'; } > $(BAD_DIR)/clock_slew.sdc
	@echo "check-scripts-fail: $(CLOCK_FUNC_SDC) with $(BAD_CLOCK_SLEW)"
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ($(subst $(check_space),|,$(BAD_SLVT_CELLS)))_ASAP7_75t_R / \1_ASAP7_75t_SL /' $(CHECK_DEF) > $(BAD_DIR)/slvt.def
	@echo "check-scripts-fail: $(CHECK_DEF) with every $(BAD_SLVT_CELLS) made SLVT"
	@awk '/^SPECIALNETS/ { inside = 1 } inside && !done && /^ *\+ ROUTED / { print; print "      NEW M9 1600 + SHAPE STRIPE ( 20000 20000 ) ( 20000 60000 )"; done = 1; next } { print }' \
	    $(CHECK_DEF) > $(BAD_DIR)/supply_m9.def
	@echo "check-scripts-fail: $(CHECK_DEF) with a supply stripe on M9"
	@missed=0; detected=0; \
	$(call expect_failure,scan sim on a chain that bypasses one flop,$(CHECK_MAKE) scan-sim SCAN_NETLIST=$(BAD_DIR)/scan_bypass.v SCAN_DIR=$(BAD_DIR)/scan_bypass,scan_bypass); \
	$(call expect_failure,scan sim on two chains that swap a scan input,$(CHECK_MAKE) scan-sim SCAN_NETLIST=$(BAD_DIR)/scan_cross.v SCAN_DIR=$(BAD_DIR)/scan_cross,scan_cross); \
	$(call expect_failure,scan sim without its chain list,$(CHECK_MAKE) scan-sim SCAN_CHAINS=$(BAD_DIR)/none.txt SCAN_DIR=$(BAD_DIR)/scan_none,scan_none); \
	$(call expect_failure,xcheck on RTL with one register's reset removed,$(CHECK_MAKE) xcheck XCHECK_RTL="$(addprefix $(BAD_RTL_DIR)/,$(notdir $(call rtl_sources,$(RTL_FILE_LIST))))" XCHECK_DIR=$(BAD_DIR)/xcheck,xcheck_reset); \
	$(call expect_failure,lane report on a lane whose buffers are delay cells,$(CHECK_MAKE) lane-report CHECK_DEF=$(BAD_DIR)/lane_delay.def LANE_DIR=$(BAD_DIR)/lanes LANE_REPORT=$(BAD_DIR)/lane_report.tsv,lane_delay,$$(cat $(BAD_DIR)/lane_delay.def.fault)); \
	$(call expect_failure,lane report without its layout,$(CHECK_MAKE) lane-report CHECK_DEF=$(BAD_DIR)/none.def LANE_DIR=$(BAD_DIR)/lanes_none LANE_REPORT=$(BAD_DIR)/lane_none.tsv,lane_none); \
	$(call expect_failure,clock check on a slow and distant clock leaf,$(CHECK_MAKE) clock-check CHECK_DEF=$(BAD_DIR)/clock_leaf.def CHECK_MODES=func CLOCK_DIR=$(BAD_DIR)/clock_leaf,clock_leaf,behind $$(cat $(BAD_DIR)/clock_leaf.def.fault)); \
	$(call expect_failure,clock check on a clock slew limit that no tree meets,$(CHECK_MAKE) clock-check CHECK_MODES=func CLOCK_FUNC_SDC=$(BAD_DIR)/clock_slew.sdc CLOCK_DIR=$(BAD_DIR)/clock_slew,clock_slew,clock slew); \
	$(call expect_failure,slvt check on a layout with too many SLVT cells,$(CHECK_MAKE) slvt-check CHECK_DEF=$(BAD_DIR)/slvt.def SLVT_DIR=$(BAD_DIR)/slvt,slvt); \
	$(call expect_failure,layer check on a supply stripe on M9,$(CHECK_MAKE) layer-check CHECK_DEF=$(BAD_DIR)/supply_m9.def LAYER_DIR=$(BAD_DIR)/layers,supply_m9); \
	echo "check-scripts-fail: reset check on its bad inputs"; \
	if $(CHECK_MAKE) reset-check-fail > $(BAD_DIR)/reset.log 2>&1; then \
	    grep '^detected:' $(BAD_DIR)/reset.log | sed 's/^/    /'; echo "detected: reset check on its bad inputs"; detected=$$((detected + 1)); \
	else \
	    grep '^MISSED' $(BAD_DIR)/reset.log; echo "MISSED reset check on its bad inputs, see $(BAD_DIR)/reset.log"; missed=$$((missed + 1)); \
	fi; \
	echo "check-scripts-fail: $$detected detected, $$missed missed"; \
	test $$missed -eq 0

# Failure runs of the reset check
# Each bad input is a copy of the RTL or of the allowed list. One register of the credit unit
# holds its value in reset instead of loading 64, the synchronizers are renamed so that none is
# found, the allowed list is empty or names a register that does not exist, and the file list is
# missing. The check must fail on each with a FAIL line that names the fault.
RESET_BAD_FILE := rtl/credit_return.sv
RESET_BAD_LINE := least_free <= 7'd64;
RESET_BAD_HOLD := least_free <= least_free;
RESET_BAD_RTL = $(addprefix $(BAD_DIR)/$(1)/,$(notdir $(call rtl_sources,$(RTL_FILE_LIST))))
reset_bad_copy = mkdir -p $(BAD_DIR)/$(1) && cp $(call rtl_sources,$(RTL_FILE_LIST)) $(BAD_DIR)/$(1)/ && \
	printf '%s\n' $(call RESET_BAD_RTL,$(1)) > $(BAD_DIR)/$(1)/files.f
reset_bad_run = $(CHECK_MAKE) reset-check RESET_CHECK_DIR=$(BAD_DIR)/$(1)/check
reset-check-fail: BAD_DIR = $(CHECKS_DIR)/reset-bad
reset-check-fail:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	@test "$$(grep -c -F "$(RESET_BAD_LINE)" $(RESET_BAD_FILE))" = 1 \
	    || { echo "FAIL reset-check-fail: no single line $(RESET_BAD_LINE) in $(RESET_BAD_FILE)"; exit 1; }
	@$(call reset_bad_copy,hold)
	@sed -i "s/$(RESET_BAD_LINE)/$(RESET_BAD_HOLD)/" $(BAD_DIR)/hold/$(notdir $(RESET_BAD_FILE))
	@echo "reset-check-fail: $(RESET_BAD_FILE) with $(RESET_BAD_HOLD) in reset"
	@$(call reset_bad_copy,renamed)
	@sed -i -E 's/^module reset_sync\b/module reset_stage/' $(BAD_DIR)/renamed/reset_sync.sv
	@sed -i -E 's/^(\s*)reset_sync (u_\w+)/\1reset_stage \2/' $(BAD_DIR)/renamed/xdec.sv
	@echo "reset-check-fail: the reset synchronizers renamed reset_stage"
	@grep -v -P '^[^#\t]+\t' $(RESET_CHECK_ALLOWED) > $(BAD_DIR)/none_allowed.tsv
	@{ cat $(RESET_CHECK_ALLOWED); printf 'u_core_reset\tu_credit.no_such_register\tA register that does not exist.\n'; } > $(BAD_DIR)/stale_allowed.tsv
	@echo "reset-check-fail: an empty allowed list, and one with an entry that matches nothing"
	@start=$$SECONDS; missed=0; detected=0; \
	$(call expect_failure,reset check on a register that holds in reset,$(call reset_bad_run,hold) RESET_CHECK_LIST=$(BAD_DIR)/hold/files.f,hold,reaches u_credit.least_free); \
	$(call expect_failure,reset check without a reset synchronizer,$(call reset_bad_run,renamed) RESET_CHECK_LIST=$(BAD_DIR)/renamed/files.f,renamed,no instance of reset_sync); \
	$(call expect_failure,reset check with no register allowed,$(call reset_bad_run,none) RESET_CHECK_ALLOWED=$(BAD_DIR)/none_allowed.tsv,none_allowed,reaches u_tx.u_lane[*]); \
	$(call expect_failure,reset check with an allowed entry that matches nothing,$(call reset_bad_run,stale) RESET_CHECK_ALLOWED=$(BAD_DIR)/stale_allowed.tsv,stale_allowed,u_credit.no_such_register matches no register); \
	$(call expect_failure,reset check without its file list,$(call reset_bad_run,missing) RESET_CHECK_LIST=$(BAD_DIR)/none.f,missing,missing input); \
	echo "reset-check-fail: $$detected detected, $$missed missed in $$((SECONDS - start)) s"; \
	test $$missed -eq 0
