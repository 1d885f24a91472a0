# ECO 1: release 1.1 on the routed database of release 1.0

.PHONY: eco-source eco-synth eco-bench eco-bench-fail eco eco-signoff eco-own-checks eco-handoff eco-layout-picture

# Patched copy of the project
# The copy holds every file of the project with the RTL and testbench patches applied, and a
# build folder of its own. Files that the patches leave alone keep their content, so the copy's
# stages, which track content, run again only where a patch or a source changed.
ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PNR := $(ECO_DIR)/build/pnr-eco
ECO_LOGIC_NETLIST := $(ECO_DIR)/build/eco/logic.v
ECO_COPY_EXCLUDES := --exclude /build --exclude /.git --exclude /.ci/cache

eco-source:
	@mkdir -p $(ECO_DIR)/build
	@rsync -a -c --delete $(ECO_COPY_EXCLUDES) ./ $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "eco: missing patch $$patch"; exit 1; fi; \
	    patch -d $(ECO_DIR) -p1 --quiet --forward < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(ECO_DIR) holds the project with $(ECO_PATCHES)"

# Synthesize the patched RTL
eco-synth: eco-source
	@$(MAKE) --no-print-directory -C $(ECO_DIR) synth

# ECO layout
# The stage runs again when the content of its scripts, the patch logic or the release layout
# changes.
ECO_STAGE_INPUTS = flow/eco1.tcl flow/settings.tcl flow/load.tcl flow/units.tcl flow/stage_report.tcl $(SDC) \
	$(ECO_LOGIC_NETLIST) $(PNR_DIR)/6_final.def $(PNR_DIR)/scan_chains.txt
ECO_PICTURE ?= doc/images/layout_eco1.png

$(ECO_PNR)/eco1.sum: FORCE
	@mkdir -p $(ECO_PNR)
	@sha256sum $(ECO_STAGE_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_PNR)/6_final.def: $(ECO_PNR)/eco1.sum
	@echo "eco: layout stage on $(PNR_DIR)/6_final.odb"
	@$(call eco_layout_stage)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.def flow/gds.py
	$(call eco_layout_gds)

$(ECO_PNR)/6_final.png: $(ECO_PNR)/6_final.gds flow/picture.tcl
	$(call eco_layout_picture,$@,1200)

eco: eco-synth
	@$(MAKE) --no-print-directory layout
	@$(MAKE) --no-print-directory $(ECO_LOGIC_NETLIST)
	@$(MAKE) --no-print-directory $(ECO_PNR)/6_final.gds $(ECO_PNR)/6_final.png

# Refresh the ECO layout's picture for the README
eco-layout-picture: $(ECO_PNR)/6_final.gds
	$(call eco_layout_picture,$(ECO_PICTURE),600)

# Testbench on the patched RTL, and the new run on the release RTL
# The bench run of the patched copy is the one that CI makes. The failure copy holds the release
# RTL with the testbench patch alone, where the register's run must fail.
ECO_SIGNOFF_CONFIG := signoff/xdec_eco1.toml
ECO_BENCH_CHECKS ?= lock,design,bench
ECO_FAIL_DIR := build/$(ECO_NAME)-fail
ECO_FAIL_RUN := control

eco-bench: eco-source
	cd $(ECO_DIR) && signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO_BENCH_CHECKS) --out build/signoff-bench

eco-bench-fail:
	@mkdir -p $(ECO_FAIL_DIR)/build
	@rsync -a -c --delete $(ECO_COPY_EXCLUDES) ./ $(ECO_FAIL_DIR)/
	@patch -d $(ECO_FAIL_DIR) -p1 --quiet --forward < eco/tb.patch
	@echo "eco-bench-fail: the patched testbench on the release RTL, the $(ECO_FAIL_RUN) run must fail on ID or STALL_SNOOP"
	@cd $(ECO_FAIL_DIR) && signoff run signoff/xdec.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff-bench \
	    > build/signoff-bench.log 2>&1; \
	log="build/signoff-bench/bench/run.test=$(ECO_FAIL_RUN),seed=7.log"; \
	grep -E '^(PASS|FAIL|SIGNOFF)' build/signoff-bench.log; \
	if [ ! -s "$$log" ]; then echo "MISSED eco-bench-fail: no log of the $(ECO_FAIL_RUN) run"; exit 1; fi; \
	if ! grep -q 'BENCH FAIL' "$$log"; then echo "MISSED eco-bench-fail: the $(ECO_FAIL_RUN) run passed on the release RTL"; exit 1; fi; \
	grep -E 'ID reads|register 009|STALL_SNOOP|stall' "$$log" | grep -i -E 'fail|error|expected' | head -3 | sed 's/^/    /'; \
	grep -q -E 'ID reads|register 009|STALL_SNOOP' "$$log" || { echo "MISSED eco-bench-fail: the run failed on something else"; exit 1; }
	@echo "detected: the release RTL fails the $(ECO_FAIL_RUN) run"

# Sign-off of release 1.1
# Both the sign-off command and the own checks run in the patched copy on the ECO layout, and
# the own timing checks read the parasitics that the sign-off command extracted.
ECO_SIGNOFF_OUT := build/signoff-eco
eco-signoff: eco
	@status=0; \
	cd $(ECO_DIR) && { signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/full || status=1; }; \
	cd $(CURDIR) && { $(MAKE) --no-print-directory eco-own-checks CHECK_SPEF=$(ECO_SIGNOFF_OUT)/full/parasitics/CORNER.spef || status=1; }; \
	exit $$status

# Own checks on the ECO layout
eco-own-checks:
	@$(MAKE) --no-print-directory -C $(ECO_DIR) own-checks PNR_DIR=build/pnr-eco CHECKS_DIR=build/checks-eco \
	    LANE_REPORT=build/reports/lane_report_eco1.tsv CHECK_SPEF=$(CHECK_SPEF)

# Lane reports of both releases, each timed on wires extracted in its own session
# The ECO keeps out of the lane rows and their clock branches, so the two reports must be equal
# lane by lane.
ECO_LANE_DIR := build/eco-lanes
eco-lane-compare:
	@mkdir -p $(ECO_LANE_DIR)
	@$(MAKE) --no-print-directory lane-report CHECK_LAYOUT=$(PNR_DIR)/6_final CHECK_ROUTED=1 CHECK_SPEF= \
	    LANE_DIR=$(ECO_LANE_DIR)/release LANE_REPORT=$(ECO_LANE_DIR)/release.tsv
	@$(MAKE) --no-print-directory -C $(ECO_DIR) lane-report CHECK_LAYOUT=build/pnr-eco/6_final CHECK_ROUTED=1 CHECK_SPEF= \
	    LANE_DIR=build/eco-lanes/eco1 LANE_REPORT=build/eco-lanes/eco1.tsv
	@cp $(ECO_DIR)/build/eco-lanes/eco1.tsv $(ECO_LANE_DIR)/eco1.tsv
	@if cmp -s $(ECO_LANE_DIR)/release.tsv $(ECO_LANE_DIR)/eco1.tsv; then \
	    echo "PASS eco lanes: the lane report of release 1.1 equals that of release 1.0, $$(wc -l < $(ECO_LANE_DIR)/eco1.tsv) lines"; \
	else \
	    diff $(ECO_LANE_DIR)/release.tsv $(ECO_LANE_DIR)/eco1.tsv | head -20; \
	    echo "FAIL eco lanes: the lane reports of the two releases differ"; exit 1; fi

# Hand-off views of release 1.1
# The copy's view rules read the ECO layout under the release file names. The layout files are
# marked old, so that make never tries to build them there.
ECO_HANDOFF_DIR := build/handoff-eco
ECO_OLD_FILES := $(foreach file,6_final.def 6_final.odb 6_final.gds 6_final.v,-o build/pnr-eco/$(file))
eco_copy_make = $(MAKE) --no-print-directory -C $(ECO_DIR) PNR_DIR=build/pnr-eco HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_COMPARE_DOC=- $(ECO_OLD_FILES)
eco-handoff: eco
	@$(eco_copy_make) handoff
	@$(eco_copy_make) handoff-compare
	@$(eco_copy_make) handoff-check

# Views of the two releases side by side
# The abstracts must be equal but for the comment naming their database, and the timing models
# are compared at every port and corner.
ECO_MODEL_TOLERANCE ?= 3
eco-handoff-diff:
	@$(MAKE) --no-print-directory handoff
	@for corner in $(HANDOFF_CORNERS); do $(MAKE) --no-print-directory $(HANDOFF_DIR)/compare_model_$$corner.tsv || exit 1; done
	@if diff <(grep -v '^#' $(HANDOFF_DIR)/xdec.lef) <(grep -v '^#' $(ECO_DIR)/$(ECO_HANDOFF_DIR)/xdec.lef) > $(ECO_DIR)/$(ECO_HANDOFF_DIR)/lef.diff; then \
	    echo "PASS eco views: the abstract of release 1.1 equals that of release 1.0 but for its comment lines, $$(grep -c . $(HANDOFF_DIR)/xdec.lef) lines"; \
	else \
	    head -20 $(ECO_DIR)/$(ECO_HANDOFF_DIR)/lef.diff; echo "FAIL eco views: the abstracts differ"; exit 1; fi
	@tclsh flow/handoff_compare_table.tcl $(ECO_MODEL_TOLERANCE) $(ECO_DIR)/$(ECO_HANDOFF_DIR)/compare_releases.tsv - \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare_model_$(corner).tsv $(ECO_DIR)/$(ECO_HANDOFF_DIR)/compare_model_$(corner).tsv)
