# ECO 2: release 2.1 on the routed database of release 2.0

.PHONY: eco2-source eco2-synth eco2-base-check eco2 eco2-bench eco2-bench-fail eco2-signoff eco2-own-checks \
	eco2-lane-compare eco2-handoff eco2-handoff-diff eco2-spare-report eco2-layout-picture

# Patched copy of the project
# The copy holds every file of the project with the RTL and testbench patches applied, and a
# build folder of its own. Files that the patches leave alone keep their content, so the copy's
# stages, which track content, run again only where a patch or a source changed.
ECO_NAME := eco2
ECO_DIR := build/$(ECO_NAME)
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PNR := $(ECO_DIR)/build/pnr-eco
ECO_COPY_EXCLUDES := --exclude /build --exclude /.git --exclude /.ci/cache

eco2-source:
	@mkdir -p $(ECO_DIR)/build
	@rsync -a -c --delete $(ECO_COPY_EXCLUDES) ./ $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "eco2: missing patch $$patch"; exit 1; fi; \
	    patch -d $(ECO_DIR) -p1 --quiet --forward < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco2: $(ECO_DIR) holds the project with $(ECO_PATCHES)"

# Synthesize the patched RTL
# The ECO layout is made by hand from spares, and this netlist is what equivalence compares it
# with.
eco2-synth: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO_DIR) synth

# Check the release 2.0 layout before the ECO reads it
ECO_BASE_DEF_SHA256 := ab29dd39a6fd4869e341baf969f81315bfb63309e6853370ee11b85471f18b47
eco2-base-check:
	$(call release_compare,$(PNR_DIR)/6_final.def,$(ECO_BASE_DEF_SHA256))

# ECO layout
# The stage runs again when the content of its scripts or of the release layout changes.
ECO_STAGE_INPUTS = flow/eco2.tcl flow/settings.tcl flow/load.tcl flow/units.tcl flow/stage_report.tcl $(SDC) \
	$(PNR_DIR)/6_final.def $(PNR_DIR)/scan_chains.txt
ECO_PICTURE ?= doc/images/layout_2.1.png
ECO_AREA_PICTURE ?= doc/images/eco2_area.png

$(ECO_PNR)/eco2.sum: FORCE
	@mkdir -p $(ECO_PNR)
	@sha256sum $(ECO_STAGE_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The stage writes the database it loaded as DEF, which must equal the recorded layout too.
$(ECO_PNR)/6_final.def: $(ECO_PNR)/eco2.sum
	@$(MAKE) --no-print-directory eco2-base-check
	@echo "eco2: layout stage on $(PNR_DIR)/6_final.odb"
	@$(call eco_layout_stage)
	$(call release_compare,$(ECO_PNR)/base.def,$(ECO_BASE_DEF_SHA256))

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.def flow/gds.py
	$(call eco_layout_gds)

$(ECO_PNR)/6_final.png: $(ECO_PNR)/6_final.gds flow/picture.tcl
	$(call layout_picture,$(ECO_PNR)/6_final.def,$@,1200)

eco2: eco2-synth
	@$(MAKE) --no-print-directory layout
	@$(MAKE) --no-print-directory $(ECO_PNR)/6_final.gds $(ECO_PNR)/6_final.png

# Pictures of release 2.1 for the README: the whole block and the changed area
eco2-layout-picture: $(ECO_PNR)/6_final.gds
	$(call layout_picture,$(ECO_PNR)/6_final.def,$(ECO_PICTURE),600)
	$(call eco_area_picture,$(ECO_AREA_PICTURE))

# Testbench on the patched RTL, and the new cases on the release RTL
# The failure copies hold the release RTL with the testbench patch alone, where the control run
# must fail, first on ID and then, with only the metal revision stepped to 1 in a second copy, on
# the MISS_FIRST cases themselves.
ECO_SIGNOFF_CONFIG := signoff/xdec_eco2.toml
ECO_BENCH_CHECKS ?= design,bench
ECO_FAIL_DIR := build/$(ECO_NAME)-fail
ECO_FAIL_RUN := control
ECO_FAIL_REVISION := localparam logic [3:0] METAL_REVISION = 4'd0;

eco2-bench: eco2-source
	cd $(ECO_DIR) && signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_BENCH_JOBS) --only $(ECO_BENCH_CHECKS) --out build/signoff-bench

# One failure copy: $(1) its folder, $(2) a sed edit of the release RTL's cfg_port or nothing,
# $(3) the lines that the failing run must print
eco_bench_fail = mkdir -p $(1)/build && rsync -a -c --delete $(ECO_COPY_EXCLUDES) ./ $(1)/ && \
	patch -d $(1) -p1 --quiet --forward < eco/tb.patch && \
	if [ -n "$(2)" ]; then sed -i "$(2)" $(1)/rtl/cfg_port.sv && ! cmp -s rtl/cfg_port.sv $(1)/rtl/cfg_port.sv \
	    || { echo "MISSED eco2-bench-fail: the RTL edit changed nothing"; exit 1; }; fi && \
	cd $(1) && { signoff run signoff/xdec.toml -j $(SIGNOFF_JOBS) --only design,bench --out build/signoff-bench \
	    > build/signoff-bench.log 2>&1; \
	log="build/signoff-bench/bench/run.test=$(ECO_FAIL_RUN),seed=7.log"; \
	grep -E '^(PASS|FAIL|SIGNOFF)' build/signoff-bench.log; \
	if [ ! -s "$$log" ]; then echo "MISSED eco2-bench-fail: no log of the $(ECO_FAIL_RUN) run"; exit 1; fi; \
	if ! grep -q 'BENCH FAIL' "$$log"; then echo "MISSED eco2-bench-fail: the $(ECO_FAIL_RUN) run passed"; exit 1; fi; \
	grep -E '$(3)' "$$log" | grep 'BENCH FAIL' | head -3 | sed 's/^/    /'; \
	grep 'BENCH FAIL' "$$log" | grep -q -E '$(3)' || { echo "MISSED eco2-bench-fail: the run failed on something else"; exit 1; }; }

eco2-bench-fail:
	@echo "eco2-bench-fail: the patched testbench on the release RTL, the $(ECO_FAIL_RUN) run must fail on ID"
	@$(call eco_bench_fail,$(ECO_FAIL_DIR),,ID reads)
	@echo "detected: the release RTL fails the $(ECO_FAIL_RUN) run on ID"
	@test "$$(grep -c -F "$(ECO_FAIL_REVISION)" rtl/cfg_port.sv)" = 1 || { echo "MISSED eco2-bench-fail: no single metal revision in rtl/cfg_port.sv"; exit 1; }
	@echo "eco2-bench-fail: the same with the metal revision alone stepped to 1, the run must fail on MISS_FIRST or CONTROL"
	@$(call eco_bench_fail,$(ECO_FAIL_DIR)-revision,s/METAL_REVISION = 4'd0;/METAL_REVISION = 4'd1;/,MISS_FIRST|CONTROL)
	@echo "detected: the release RTL with ID stepped fails the $(ECO_FAIL_RUN) run on the MISS_FIRST cases"

# Sign-off of release 2.1
# Both the sign-off command and the own checks run in the patched copy on the ECO layout, and
# the own timing checks read the parasitics that the sign-off command extracted.
ECO_SIGNOFF_OUT := build/signoff-eco
eco2-signoff: eco2
	@status=0; \
	cd $(ECO_DIR) && { signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/full || status=1; }; \
	cd $(CURDIR) && { $(MAKE) --no-print-directory eco2-own-checks CHECK_SPEF=$(ECO_SIGNOFF_OUT)/full/parasitics/CORNER.spef || status=1; }; \
	exit $$status

# Own checks on the ECO layout, the spare report with the used spares marked among them
eco2-own-checks:
	@$(MAKE) --no-print-directory -C $(ECO_DIR) own-checks PNR_DIR=build/pnr-eco CHECKS_DIR=build/checks-eco \
	    LANE_REPORT=build/reports/lane_report_eco2.tsv CHECK_SPEF=$(CHECK_SPEF) \
	    SPARE_USED=build/pnr-eco/spares_used.csv

# Spare report and inventory of release 2.1, to be committed
eco2-spare-report:
	@$(MAKE) --no-print-directory spare-report-keep SPARE_DEF=$(ECO_PNR)/6_final.def SPARE_USED=$(ECO_PNR)/spares_used.csv \
	    SPARE_REPORT=$(ECO_PNR)/reports/spares.rpt SPARE_INVENTORY=$(ECO_PNR)/reports/spares.csv

# Lane reports of both releases, each timed on wires extracted in its own session
# The ECO keeps out of the lane rows and their clock branches, so the two reports must be equal
# lane by lane.
ECO_LANE_DIR := build/eco2-lanes
eco2-lane-compare:
	@mkdir -p $(ECO_LANE_DIR)
	@$(MAKE) --no-print-directory lane-report CHECK_LAYOUT=$(PNR_DIR)/6_final CHECK_ROUTED=1 CHECK_SPEF= \
	    LANE_DIR=$(ECO_LANE_DIR)/release LANE_REPORT=$(ECO_LANE_DIR)/release.tsv
	@$(MAKE) --no-print-directory -C $(ECO_DIR) lane-report CHECK_LAYOUT=build/pnr-eco/6_final CHECK_ROUTED=1 CHECK_SPEF= \
	    LANE_DIR=build/eco2-lanes/eco2 LANE_REPORT=build/eco2-lanes/eco2.tsv
	@cp $(ECO_DIR)/build/eco2-lanes/eco2.tsv $(ECO_LANE_DIR)/eco2.tsv
	@if cmp -s $(ECO_LANE_DIR)/release.tsv $(ECO_LANE_DIR)/eco2.tsv; then \
	    echo "PASS eco2 lanes: the lane report of release 2.1 equals that of release 2.0, $$(wc -l < $(ECO_LANE_DIR)/eco2.tsv) lines"; \
	else \
	    diff $(ECO_LANE_DIR)/release.tsv $(ECO_LANE_DIR)/eco2.tsv | head -20; \
	    echo "FAIL eco2 lanes: the lane reports of the two releases differ"; exit 1; fi

# Hand-off views of release 2.1
# The copy's view rules read the ECO layout under the release file names. The layout files are
# marked old, so that make never tries to build them there.
ECO_HANDOFF_DIR := build/handoff-eco
ECO_OLD_FILES := $(foreach file,6_final.def 6_final.odb 6_final.gds 6_final.v,-o build/pnr-eco/$(file))
eco_copy_make = $(MAKE) --no-print-directory -C $(ECO_DIR) PNR_DIR=build/pnr-eco HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_COMPARE_DOC=- $(ECO_OLD_FILES)
eco2-handoff: eco2
	@$(eco_copy_make) handoff
	@$(eco_copy_make) handoff-compare
	@$(eco_copy_make) handoff-check

# Views of the two releases side by side
# The abstracts must be equal but for the comment naming their database, and the timing models
# must lie within 0.5 ps of each other at every port and corner.
ECO_MODEL_TOLERANCE ?= 0.5
eco2-handoff-diff:
	@$(MAKE) --no-print-directory handoff
	@for corner in $(HANDOFF_CORNERS); do $(MAKE) --no-print-directory $(HANDOFF_DIR)/compare_model_$$corner.tsv || exit 1; done
	@if diff <(grep -v '^#' $(HANDOFF_DIR)/xdec.lef) <(grep -v '^#' $(ECO_DIR)/$(ECO_HANDOFF_DIR)/xdec.lef) > $(ECO_DIR)/$(ECO_HANDOFF_DIR)/lef.diff; then \
	    echo "PASS eco2 views: the abstract of release 2.1 equals that of release 2.0 but for its comment lines, $$(grep -c . $(HANDOFF_DIR)/xdec.lef) lines"; \
	else \
	    head -20 $(ECO_DIR)/$(ECO_HANDOFF_DIR)/lef.diff; echo "FAIL eco2 views: the abstracts differ"; exit 1; fi
	@for view in func.sdc shift.sdc; do \
	    cmp -s $(HANDOFF_DIR)/$$view $(ECO_DIR)/$(ECO_HANDOFF_DIR)/$$view \
	    || { echo "FAIL eco2 views: $$view differs between the releases"; exit 1; }; \
	done; echo "PASS eco2 views: the constraints of both modes are unchanged"
	@tclsh flow/handoff_compare_table.tcl $(ECO_MODEL_TOLERANCE) $(ECO_DIR)/$(ECO_HANDOFF_DIR)/compare_releases.tsv - \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare_model_$(corner).tsv $(ECO_DIR)/$(ECO_HANDOFF_DIR)/compare_model_$(corner).tsv)

# Slack of the paths through the changed logic, in both modes at SS and FF, on the sign-off
# command's parasitics of the ECO layout
ECO_PATHS_DIR := $(ECO_DIR)/build/checks-eco/paths
eco2-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@failed=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        sdc=$$([ $$mode = func ] && echo constraints/func.sdc || echo constraints/shift.sdc); \
	        CHECK_DEF=$(ECO_PNR)/6_final.def CHECK_SPEF=$(ECO_DIR)/$(ECO_SIGNOFF_OUT)/full/parasitics/CORNER.spef \
	        CHECK_ROUTED=1 CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc ECO_SPARES_USED=$(ECO_PNR)/spares_used.csv \
	            $(call check_layout_script,scripts/eco2_paths.tcl) > $(ECO_PATHS_DIR)/$$mode-$$corner.log 2>&1; \
	        grep -E '^(PASS|FAIL|eco2 paths)' $(ECO_PATHS_DIR)/$$mode-$$corner.log || { echo "FAIL eco2 paths: $$mode at $$corner did not run"; failed=1; }; \
	        grep -q '^PASS' $(ECO_PATHS_DIR)/$$mode-$$corner.log || failed=1; \
	    done; \
	done; \
	test $$failed -eq 0
