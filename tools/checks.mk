# Project check tools

POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 4

# Simulate a testbench: $(1) its top, $(2) its files
# The simulator runs in four states from unknown registers, with the cell models' timing
# off, and ends with status 1 on $error or a failed assertion.
check_simulate = nice $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top $(1) \
	$(addprefix -v ,$(CHECK_CELL_MODELS)) $(2)

# Include folder of a testbench
check_include = -I $(1)

# Run a layout or timing script of OpenROAD commands
check_layout_script = nice $(LAYPNR) -threads $(CHECK_THREADS) -exit $(1)

# Reset clear check
# Synthesis builds the RTL with each reset synchronizer kept whole, and then, for each
# synchronizer, the logic before every register that its output reaches, with that output tied
# to 1. Every register that it reaches must then load a constant.
RESET_CHECK_DIR ?= $(CHECKS_DIR)/reset
RESET_CHECK_LIST ?= $(RTL_LIST)
RESET_CHECK_SDC ?= $(SYN_SDC)
RESET_CHECK_ALLOWED ?= scripts/reset_check_allowed.tsv
RESET_CHECK_HOLDS := scan_mode=0 scan_en=0
RESET_CHECK_LIBS = $(foreach vt,$(SYN_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
reset_check_synthesis = nice gatesyn tools/reset_check.tcl $(1) $(2) $(CHECK_THREADS) $(SYN_VT)
reset_check_sources = $(shell sed -e 's\#//.*\#\#' -e '/^[[:space:]]*$$/d' -e '/^[[:space:]]*+/d' $(RESET_CHECK_LIST) 2>/dev/null)

.PHONY: reset-check
reset-check:
	@$(call require_inputs,reset check,$(RESET_CHECK_LIST) $(reset_check_sources) $(RESET_CHECK_SDC) $(RESET_CHECK_ALLOWED))
	@rm -rf $(RESET_CHECK_DIR) && mkdir -p $(RESET_CHECK_DIR)
	@start=$$SECONDS; \
	echo "reset check: synthesis of $(RESET_CHECK_LIST) with the reset synchronizers kept"; \
	RESET_CHECK_LIST=$(RESET_CHECK_LIST) RESET_CHECK_SDC=$(RESET_CHECK_SDC) \
	    $(call run_logged,$(call reset_check_synthesis,design,$(RESET_CHECK_DIR)),$(RESET_CHECK_DIR)/design.log,^reset check:); \
	if [ $$status -ne 0 ]; then tail -5 $(RESET_CHECK_DIR)/design.log; echo "FAIL reset check: synthesis stopped, see $(RESET_CHECK_DIR)/design.log"; exit 1; fi; \
	python3 scripts/reset_check.py cones --design $(RESET_CHECK_DIR)/design.json --top xdec --out $(RESET_CHECK_DIR) \
	    $(addprefix --hold ,$(RESET_CHECK_HOLDS)) --liberty $(RESET_CHECK_LIBS) || exit 1; \
	for source in $$(cat $(RESET_CHECK_DIR)/sources.txt); do \
	    echo "reset check: reducing the logic before $$source's registers"; \
	    $(call run_logged,$(call reset_check_synthesis,reduce,$(RESET_CHECK_DIR)/$$source),$(RESET_CHECK_DIR)/$$source/reduce.log,^reset check:); \
	    if [ $$status -ne 0 ]; then tail -5 $(RESET_CHECK_DIR)/$$source/reduce.log; echo "FAIL reset check: reduction for $$source stopped"; exit 1; fi; \
	done; \
	python3 scripts/reset_check.py judge --out $(RESET_CHECK_DIR) --allowed $(RESET_CHECK_ALLOWED) --liberty $(RESET_CHECK_LIBS); \
	status=$$?; \
	echo "reset check: $$((SECONDS - start)) s"; \
	exit $$status
