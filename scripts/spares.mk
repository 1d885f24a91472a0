# Spare cell report

.PHONY: spare-report spare-report-keep spare-report-fail eco1-cells spare-picture

PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks

# Layout and outputs
SPARE_DEF ?= $(PNR_DIR)/6_final.def
SPARE_REPORT ?= $(PNR_DIR)/reports/spares.rpt
SPARE_INVENTORY ?= $(PNR_DIR)/reports/spares.csv
SPARE_KEEP_DIR ?= spares
# The list of spares that an ECO stage put to use, beside its layout; none in release 2.0
SPARE_USED ?=
ECO1_CELLS ?= spares/eco1_cells.csv

# Spare inventory and ECO 1 coverage
spare-report:
	@python3 scripts/spare_report.py $(SPARE_DEF) $(ECO1_CELLS) $(SPARE_REPORT) $(SPARE_INVENTORY) $(SPARE_USED)

# Copy the report and inventory beside the ECO 1 cell list, to be committed
spare-report-keep: spare-report
	@cp $(SPARE_REPORT) $(SPARE_KEEP_DIR)/spares.rpt
	@cp $(SPARE_INVENTORY) $(SPARE_KEEP_DIR)/spares.csv
	@echo "spare report: $(SPARE_KEEP_DIR)/spares.rpt and $(SPARE_KEEP_DIR)/spares.csv from $(SPARE_DEF)"

# ECO 1 cell list, from the layouts that the release targets rebuild
RELEASE_DIR ?= build/releases
ECO1_BASE_DEF ?= $(RELEASE_DIR)/1.1/build/pnr/6_final.def
ECO1_DEF ?= $(RELEASE_DIR)/1.1/build/eco1/build/pnr-eco/6_final.def
eco1-cells:
	@python3 scripts/eco1_cells.py $(ECO1_BASE_DEF) $(ECO1_DEF) $(ECO1_CELLS)

# Failure runs on two spoilt copies of the layout
# The first copy loses every spare flop and its pins, so that no spare can stand in for ECO 1's
# flops, and the second has the high tie of metal revision bit 0 moved 3 um from its pair. A
# run counts as detected only when the script fails with a FAIL line that names the fault, so
# that a run that could not start is no detection.
SPARE_BAD_DIR ?= $(CHECKS_DIR)/spares_bad
SPARE_BAD_FLOP := SDFHx1
spare_flop := spare_[0-9][0-9]_flop_[0-9]+
spare-report-fail:
	@test -s $(SPARE_DEF) || { echo "FAIL spare-report-fail: missing layout $(SPARE_DEF)"; exit 1; }
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@flops=$$(awk '/^COMPONENTS/,/^END COMPONENTS/' $(SPARE_DEF) | grep -c -E '^ *- $(spare_flop) '); \
	if [ $$flops -eq 0 ]; then echo "FAIL spare-report-fail: no spare flops to take out of $(SPARE_DEF)"; exit 1; fi; \
	awk -v flops=$$flops '/^COMPONENTS / { section = "components"; print "COMPONENTS " $$2 - flops " ;"; next } \
	    /^NETS / { section = "nets" } /^END / { section = "" } \
	    section == "components" && /^ *- $(spare_flop) / { next } \
	    section == "nets" { gsub(/\( $(spare_flop) [A-Z]+ \) ?/, "") } { print }' \
	    $(SPARE_DEF) > $(SPARE_BAD_DIR)/no_flops.def; \
	left=$$(grep -c -E '(\(|-) $(spare_flop) ' $(SPARE_BAD_DIR)/no_flops.def); \
	if [ $$left -ne 0 ]; then echo "FAIL spare-report-fail: $$left spare flop references left in the copy"; exit 1; fi; \
	echo "spare-report-fail: $(SPARE_DEF) with its $$flops spare flops taken out"
	@if python3 scripts/spare_report.py $(SPARE_BAD_DIR)/no_flops.def $(ECO1_CELLS) $(SPARE_BAD_DIR)/spares.rpt \
	    $(SPARE_BAD_DIR)/spares.csv > $(SPARE_BAD_DIR)/spares.log 2>&1; then \
	    echo "MISSED spare report on a layout without spare flops: the script passed, see $(SPARE_BAD_DIR)/spares.log"; exit 1; \
	elif ! grep -E '^FAIL ' $(SPARE_BAD_DIR)/spares.log | grep -q -F $(SPARE_BAD_FLOP); then \
	    echo "MISSED spare report on a layout without spare flops: no FAIL line names $(SPARE_BAD_FLOP), see $(SPARE_BAD_DIR)/spares.log"; exit 1; \
	fi; \
	grep -E '^FAIL ' $(SPARE_BAD_DIR)/spares.log | sed 's/^/    /'; \
	echo "detected: spare report on a layout without spare flops"
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    /^ *- u_cfg\.u_metal_revision\.g_bit\\\[0\\\]\.u_high / && ($$5 == "PLACED" || $$5 == "FIXED") && $$6 == "(" { $$7 += 3 * units; moved++ } \
	    { print } END { if (moved != 1) exit 1 }' $(SPARE_DEF) > $(SPARE_BAD_DIR)/tie_apart.def || \
	    { echo "FAIL spare-report-fail: no metal revision tie of bit 0 to move in $(SPARE_DEF)"; exit 1; }
	@echo "spare-report-fail: $(SPARE_DEF) with the high tie of metal revision bit 0 moved 3 um east"
	@if python3 scripts/spare_report.py $(SPARE_BAD_DIR)/tie_apart.def $(ECO1_CELLS) $(SPARE_BAD_DIR)/tie_apart.rpt \
	    $(SPARE_BAD_DIR)/tie_apart.csv > $(SPARE_BAD_DIR)/tie_apart.log 2>&1; then \
	    echo "MISSED spare report on split metal revision ties: the script passed, see $(SPARE_BAD_DIR)/tie_apart.log"; exit 1; \
	elif ! grep -E '^FAIL .*metal revision bit 0: .* apart' $(SPARE_BAD_DIR)/tie_apart.log > /dev/null; then \
	    echo "MISSED spare report on split metal revision ties: no FAIL line for bit 0, see $(SPARE_BAD_DIR)/tie_apart.log"; exit 1; \
	fi; \
	grep -E '^FAIL .*metal revision bit 0' $(SPARE_BAD_DIR)/tie_apart.log | sed 's/^/    /'; \
	echo "detected: spare report on split metal revision ties"

# Map of the spares and ECO 1's cells for the documents
SPARE_PICTURE ?= doc/images/spares_2.0.svg
spare-picture:
	@python3 scripts/spare_picture.py $(SPARE_DEF) $(SPARE_KEEP_DIR)/spares.csv $(ECO1_CELLS) $(SPARE_PICTURE)
