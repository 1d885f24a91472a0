# Earlier releases, rebuilt from the commits of their release runs
#
# Each target extracts the commit of a release run into a folder of its own under build/ and runs
# that commit's own make targets there, so that no file of the head enters the rebuilt release.
# The rebuilt release 1.0 layout is compared with the DEF sum that its release run recorded.

.PHONY: release-1.0 release-1.1 release-2.1

RELEASE_DIR ?= build/releases
RELEASE_1_0_COMMIT := 322603652ede9e76e1e22211b36787b34f7ddd54
RELEASE_1_0_DEF_SHA256 := e3a728ac868ff444b3e43cd6ec9c1eb0b833e22637d1b37f6d5418236f084252
RELEASE_1_1_COMMIT := 4098e967ad61e9d48fdc4c4ac5a741efc77a953f
RELEASE_1_1_DEF_SHA256 := 0d84e551ad4c8d4e12879687ad90b443dc048b62ca66008b249de77997dcad29
RELEASE_2_1_COMMIT := 10cd372ad79ed1cc50dff03998bd3d40a6273ae9
RELEASE_2_0_DEF_SHA256 := ab29dd39a6fd4869e341baf969f81315bfb63309e6853370ee11b85471f18b47
# Release 2.1's run recorded the first 16 digits of its DEF sum
RELEASE_2_1_DEF_SHA256_PREFIX := 9674f2c643a68442

# Extract a commit into a folder: $(1) folder, $(2) commit
define release_extract
	@git cat-file -e $(2)^{commit} || { echo "release: commit $(2) is not in this clone (a shallow clone lacks it)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@git archive $(2) | tar -x -C $(1)
	@echo "release: $(1) holds commit $(2)"
endef

# Compare a DEF with its recorded sum: $(1) DEF, $(2) sum
define release_compare
	@test -s $(1) || { echo "release: $(1) was not built"; exit 1; }
	@sum=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$sum" = "$(2)" ]; then echo "release: $(1) equals the recorded layout ($$sum)"; \
	else echo "release: $(1) differs from the recorded layout: $$sum, recorded $(2)"; exit 1; fi
endef

# Release 1.0: synthesis and layout to GDS from its own commit
release-1.0:
	$(call release_extract,$(RELEASE_DIR)/1.0,$(RELEASE_1_0_COMMIT))
	@$(MAKE) --no-print-directory -C $(RELEASE_DIR)/1.0 layout
	$(call release_compare,$(RELEASE_DIR)/1.0/build/pnr/6_final.def,$(RELEASE_1_0_DEF_SHA256))

# Release 1.1: release 1.0's layout and the ECO 1 stage, both from release 1.1's own commit
release-1.1:
	$(call release_extract,$(RELEASE_DIR)/1.1,$(RELEASE_1_1_COMMIT))
	@$(MAKE) --no-print-directory -C $(RELEASE_DIR)/1.1 eco
	$(call release_compare,$(RELEASE_DIR)/1.1/build/pnr/6_final.def,$(RELEASE_1_0_DEF_SHA256))
	$(call release_compare,$(RELEASE_DIR)/1.1/build/eco1/build/pnr-eco/6_final.def,$(RELEASE_1_1_DEF_SHA256))

# Releases 2.0 and 2.1: release 2.0's layout and the ECO 2 stage, both from release 2.1's own commit
release-2.1:
	$(call release_extract,$(RELEASE_DIR)/2.1,$(RELEASE_2_1_COMMIT))
	@$(MAKE) --no-print-directory -C $(RELEASE_DIR)/2.1 eco2
	$(call release_compare,$(RELEASE_DIR)/2.1/build/pnr/6_final.def,$(RELEASE_2_0_DEF_SHA256))
	@sum=$$(sha256sum $(RELEASE_DIR)/2.1/build/eco2/build/pnr-eco/6_final.def | cut -c1-16); \
	if [ "$$sum" = "$(RELEASE_2_1_DEF_SHA256_PREFIX)" ]; then echo "release: the ECO 2 layout equals the recorded one ($$sum...)"; \
	else echo "release: the ECO 2 layout differs from the recorded one: $$sum..., recorded $(RELEASE_2_1_DEF_SHA256_PREFIX)..."; exit 1; fi

# Views of this release beside an earlier release's
# The abstracts must be equal but for their comment lines, and the timing models are compared at
# every port and corner through the model figure files that each release's views step writes.
# The earlier views are those of the release 1.1 rebuild unless HANDOFF_BASE_DIR names others.
# A new base moves every port's timing, so the table states the differences, and the tolerance
# only stops a comparison with views of another block. Set it to 3 ps between a base and an ECO.
.PHONY: handoff-diff
HANDOFF_BASE_DIR ?= $(RELEASE_DIR)/1.1/build/eco1/build/handoff-eco
HANDOFF_DIFF_TOLERANCE ?= 1000
handoff-diff:
	@test -s $(HANDOFF_BASE_DIR)/xdec.lef || { echo "FAIL views: no earlier abstract in $(HANDOFF_BASE_DIR)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do $(MAKE) --no-print-directory $(HANDOFF_DIR)/compare_model_$$corner.tsv || exit 1; done
	@if diff <(grep -v '^#' $(HANDOFF_BASE_DIR)/xdec.lef) <(grep -v '^#' $(HANDOFF_DIR)/xdec.lef) > $(HANDOFF_DIR)/lef.diff; then \
	    echo "PASS views: the abstract equals $(HANDOFF_BASE_DIR)/xdec.lef but for its comment lines, $$(grep -c . $(HANDOFF_DIR)/xdec.lef) lines"; \
	else \
	    head -20 $(HANDOFF_DIR)/lef.diff; echo "FAIL views: the abstracts differ"; exit 1; fi
	@tclsh flow/handoff_compare_table.tcl $(HANDOFF_DIFF_TOLERANCE) $(HANDOFF_DIR)/compare_releases.tsv - \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE_DIR)/compare_model_$(corner).tsv $(HANDOFF_DIR)/compare_model_$(corner).tsv)

# Lane report beside release 1.0's recorded one
# Release 1.0's report is the document that its release run's own checks wrote on the sign-off
# parasitics. The comparison pairs every lane and fails on a lane that either report lacks, an
# unparsed row, or a lane outside its limit now; lane-compare-fail shows it failing on a new
# report with one lane taken out.
.PHONY: lane-compare lane-compare-fail
LANE_BASE_COMMIT := 7c16894c3a76bf56cd5b6fd7120711bb6c2e7a9a
LANE_BASE_DOC := build/reports/lane_report_1.0.rst
LANE_COMPARE := build/reports/lane_compare.tsv
$(LANE_BASE_DOC):
	@mkdir -p $(@D)
	@git show $(LANE_BASE_COMMIT):doc/lane_report.rst > $@
lane-compare: $(LANE_BASE_DOC)
	@python3 scripts/lane_compare.py $(LANE_BASE_DOC) $(LANE_REPORT) $(LANE_COMPARE)
lane-compare-fail: $(LANE_BASE_DOC)
	@mkdir -p build/reports/bad
	@grep -v '^tx_data\[7\]	' $(LANE_REPORT) > build/reports/bad/lane_report.tsv
	@if python3 scripts/lane_compare.py $(LANE_BASE_DOC) build/reports/bad/lane_report.tsv build/reports/bad/lane_compare.tsv; then \
	    echo "MISSED lane compare on a report without tx_data[7]"; exit 1; fi
	@echo "detected: lane compare on a report without tx_data[7]"
