# Layout stages

PNR_DIR ?= build/pnr
NETLIST ?= build/syn/xdec.v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PLACEMENT_PICTURE ?= doc/images/placement.png
LAYOUT_PICTURE ?= doc/images/layout.png
export PNR_DIR NETLIST SDC SHIFT_SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/units.tcl flow/receive.tcl flow/stage_report.tcl $(PNR_REPAIR_HOOK)

# Each stage runs again when the content of its inputs changes. A stage's sum file is
# rewritten only when the sums differ, so its date moves only then.
define stage_sum
$(PNR_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call stage_sum,1_floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pin_places.txt flow/pdn.tcl $(SDC),$(NETLIST)))
$(eval $(call stage_sum,2_scan_swap,$(FLOW_COMMON) flow/scan_swap.tcl $(SDC),$(PNR_DIR)/1_floorplan.def))
$(eval $(call stage_sum,3_1_global,$(FLOW_COMMON) flow/place.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def))
$(eval $(call stage_sum,3_1_spares,$(FLOW_COMMON) flow/spares.tcl $(SDC),$(PNR_DIR)/3_1_global.def))
$(eval $(call stage_sum,3_2_stitch,$(FLOW_COMMON) flow/scan_stitch.tcl $(SDC),$(PNR_DIR)/3_1_spares.def))
$(eval $(call stage_sum,3_place,$(FLOW_COMMON) flow/detail_place.tcl $(SDC),$(PNR_DIR)/3_2_stitch.def))
$(eval $(call stage_sum,3_report,$(FLOW_COMMON) flow/report_place.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_transmit,$(FLOW_COMMON) flow/transmit_trial.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_check,flow/settings.tcl scripts/check_floorplan.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def $(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_picture,flow/settings.tcl flow/picture.tcl,$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,4_cts,$(FLOW_COMMON) flow/cts.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,4_shift,$(FLOW_COMMON) flow/shift_hold.tcl $(SHIFT_SDC),$(PNR_DIR)/4_cts.def))
$(eval $(call stage_sum,4_receive_pad,$(FLOW_COMMON) flow/receive_pad.tcl $(SDC),$(PNR_DIR)/4_shift.def))
$(eval $(call stage_sum,5_1_grt,$(FLOW_COMMON) flow/global_route.tcl $(SDC),$(PNR_DIR)/4_receive_pad.def))
$(eval $(call stage_sum,5_2_route,$(FLOW_COMMON) flow/route.tcl $(SDC),$(PNR_DIR)/5_1_grt.def))
$(eval $(call stage_sum,5_3_shift,$(FLOW_COMMON) flow/shift_route.tcl $(SHIFT_SDC),$(PNR_DIR)/5_2_route.def))
$(eval $(call stage_sum,5_3_balance,$(FLOW_COMMON) flow/transmit_balance.tcl $(SDC),$(PNR_DIR)/5_3_shift.def))
$(eval $(call stage_sum,5_4_trim,$(FLOW_COMMON) flow/transmit_trim.tcl $(SDC),$(PNR_DIR)/5_3_balance.def))
$(eval $(call stage_sum,5_5_slew,$(FLOW_COMMON) flow/slew_route.tcl $(SHIFT_SDC),$(PNR_DIR)/5_4_trim.def))
$(eval $(call stage_sum,6_final,$(FLOW_COMMON) flow/finish.tcl $(SDC),$(PNR_DIR)/5_5_slew.def))
$(eval $(call stage_sum,6_gds,flow/gds.py,$(PNR_DIR)/6_final.def))
$(eval $(call stage_sum,6_picture,flow/settings.tcl flow/picture.tcl,$(PNR_DIR)/6_final.def))
$(eval $(call stage_sum,7_eco,$(FLOW_COMMON) flow/eco.tcl $(SDC),$(PNR_DIR)/6_final.def))

# Stages
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.sum
	$(call layout_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_scan_swap.def: $(PNR_DIR)/2_scan_swap.sum
	$(call layout_stage,scan_swap,2_scan_swap)

$(PNR_DIR)/3_1_global.def: $(PNR_DIR)/3_1_global.sum
	$(call layout_stage,place,3_1_global)

$(PNR_DIR)/3_1_spares.def: $(PNR_DIR)/3_1_spares.sum
	$(call layout_stage,spares,3_1_spares)

$(PNR_DIR)/3_2_stitch.def: $(PNR_DIR)/3_2_stitch.sum
	$(call layout_stage,scan_stitch,3_2_stitch)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.sum
	$(call layout_stage,detail_place,3_place)

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.sum
	$(call layout_stage,cts,4_cts)

$(PNR_DIR)/4_shift.def: $(PNR_DIR)/4_shift.sum
	$(call layout_stage,shift_hold,4_shift)

$(PNR_DIR)/4_receive_pad.def: $(PNR_DIR)/4_receive_pad.sum
	$(call layout_stage,receive_pad,4_receive_pad)

$(PNR_DIR)/5_1_grt.def: $(PNR_DIR)/5_1_grt.sum
	$(call layout_stage,global_route,5_1_grt)

$(PNR_DIR)/5_2_route.def: $(PNR_DIR)/5_2_route.sum
	$(call layout_stage,route,5_2_route)

$(PNR_DIR)/5_3_shift.def: $(PNR_DIR)/5_3_shift.sum
	$(call layout_stage,shift_route,5_3_shift)

$(PNR_DIR)/5_3_balance.def: $(PNR_DIR)/5_3_balance.sum
	$(call layout_stage,transmit_balance,5_3_balance)

$(PNR_DIR)/5_4_trim.def: $(PNR_DIR)/5_4_trim.sum
	$(call layout_stage,transmit_trim,5_4_trim)

$(PNR_DIR)/5_5_slew.def: $(PNR_DIR)/5_5_slew.sum
	$(call layout_stage,slew_route,5_5_slew)

$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.sum
	$(call layout_stage,finish,6_final)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_gds.sum
	$(call layout_gds,$(PNR_DIR)/6_final.def,$@)

# The ECO round on the routed database, run on demand
$(PNR_DIR)/7_eco.def: $(PNR_DIR)/7_eco.sum
	$(call layout_stage,eco,7_eco)

# Reports, checks and pictures of the placement
$(PNR_DIR)/reports/3_place.done: $(PNR_DIR)/3_report.sum
	$(call layout_report,report_place,3_report)
	@touch $@

$(PNR_DIR)/reports/transmit_trial.rpt: $(PNR_DIR)/3_transmit.sum
	$(call layout_stage,transmit_trial,3_transmit)

$(PNR_DIR)/reports/check_floorplan.rpt: $(PNR_DIR)/3_check.sum
	$(call layout_check,$(PNR_DIR)/2_scan_swap.def,$(PNR_DIR)/3_place.def,$@)

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_picture.sum
	$(call layout_picture,$(PNR_DIR)/3_place.def,$@,1200)

$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_picture.sum
	$(call layout_picture,$(PNR_DIR)/6_final.def,$@,1200)

.PHONY: floorplan place check-floorplan placement-picture cts route gds layout layout-picture eco FORCE
FORCE:

# A failed stage leaves no output that looks finished
.DELETE_ON_ERROR:

floorplan: $(PNR_DIR)/1_floorplan.def

place: $(PNR_DIR)/3_place.def $(PNR_DIR)/reports/3_place.done $(PNR_DIR)/reports/transmit_trial.rpt \
       $(PNR_DIR)/reports/check_floorplan.rpt $(PNR_DIR)/3_place.png

check-floorplan: $(PNR_DIR)/reports/check_floorplan.rpt

# Refresh the picture for the README from the last placement
placement-picture: $(PNR_DIR)/3_place.png
	$(call layout_picture,$(PNR_DIR)/3_place.def,$(PLACEMENT_PICTURE),600)

cts: $(PNR_DIR)/4_cts.def

route: $(PNR_DIR)/6_final.def

gds: $(PNR_DIR)/6_final.gds

layout: place gds $(PNR_DIR)/6_final.png

eco: $(PNR_DIR)/7_eco.def

# Refresh the routed picture for the README from the last layout
layout-picture: $(PNR_DIR)/6_final.png
	$(call layout_picture,$(PNR_DIR)/6_final.def,$(LAYOUT_PICTURE),600)

# Hand-off views
HANDOFF_DIR ?= build/handoff
VIEWS_SDC ?= constraints/views.sdc
HANDOFF_CORNERS := ss tt ff
export HANDOFF_DIR VIEWS_SDC

HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/xdec.gds $(HANDOFF_DIR)/xdec.lef $(HANDOFF_DIR)/xdec.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xdec_$(corner).lib $(HANDOFF_DIR)/xdec_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc

$(HANDOFF_DIR)/xdec_%.lib $(HANDOFF_DIR)/xdec_%.spef: $(PNR_DIR)/6_final.def flow/handoff.tcl flow/handoff_corners.tcl flow/settings.tcl $(VIEWS_SDC) $(SDC)
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,handoff,$*)

$(HANDOFF_DIR)/xdec.lef $(HANDOFF_DIR)/xdec.v &: $(PNR_DIR)/6_final.def flow/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,handoff_abstract,abstract)

$(HANDOFF_DIR)/xdec.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/func.sdc: $(SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Check that no view is older than the layout, then summarize every view
.PHONY: handoff handoff-compare handoff-compare-fail handoff-check handoff-check-fail lane-report-doc handoff-doc
handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_LAYOUT_VIEWS); do \
	    test $$view -nt $(PNR_DIR)/6_final.odb || \
	    { echo "handoff: $$view is older than the final layout, which was rebuilt meanwhile, so run make handoff again"; exit 1; }; \
	done
	@tclsh flow/handoff_summary.tcl $(HANDOFF_VIEWS)

# Compare each timing model with the block's own timing at the ports
# The block is timed on the routed database with the view's parasitics and the sign-off
# constraints, the model as one instance under the same drive, load and derates. The table
# goes into the integration notes, and a difference over the tolerance fails. The sessions
# of the corners can run side by side (make -j).
HANDOFF_TOLERANCE ?= 3
HANDOFF_COMPARE_DOC ?= doc/integration.rst
HANDOFF_COMPARE_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare_block_$(corner).tsv $(HANDOFF_DIR)/compare_model_$(corner).tsv)

$(HANDOFF_DIR)/compare_block_%.tsv: $(HANDOFF_DIR)/xdec_%.spef $(HANDOFF_DIR)/xdec.v flow/handoff_compare.tcl flow/handoff_corners.tcl $(SDC)
	@$(call handoff_compare_session,block,$*)

$(HANDOFF_DIR)/compare_model_%.tsv: $(HANDOFF_DIR)/xdec_%.lib $(HANDOFF_DIR)/xdec.v flow/handoff_compare.tcl flow/handoff_corners.tcl
	@$(call handoff_compare_session,model,$*)

handoff-compare: $(HANDOFF_COMPARE_FILES)
	@tclsh flow/handoff_compare_table.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_DIR)/compare.tsv $(HANDOFF_COMPARE_DOC) $(HANDOFF_COMPARE_FILES)

# Show that the comparison fails on a model of the wrong corner
# The slow block's figures are paired with the fast model's, and only a FAIL passes here.
handoff-compare-fail: $(HANDOFF_DIR)/compare_block_ss.tsv $(HANDOFF_DIR)/compare_model_ff.tsv
	@echo "handoff-compare-fail: the SS block against the FF model, FAIL expected"
	@if tclsh flow/handoff_compare_table.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_DIR)/compare_bad.tsv - $^ > $(HANDOFF_DIR)/compare_bad.log; then \
	    cat $(HANDOFF_DIR)/compare_bad.log; echo "MISSED handoff-compare-fail: the comparison passed"; exit 1; fi
	@grep -E '^(compare: largest|FAIL )' $(HANDOFF_DIR)/compare_bad.log
	@grep -q '^FAIL handoff compare' $(HANDOFF_DIR)/compare_bad.log || { echo "MISSED handoff-compare-fail: no FAIL line of its own"; exit 1; }
	@echo "detected: a model of the wrong corner"

# Read every view back in fresh sessions
# The abstract and the three timing models are placed as eight copies on a top-level
# floorplan, and the netlist is timed with each corner's parasitics, func at SS and TT and
# shift at FF, so that each view is read. Each session stops on an error, an unmatched object or a
# guess, and the check reads the views as they are, without building them.
HANDOFF_CHECK_FILES = $(HANDOFF_DIR)/xdec.gds $(HANDOFF_DIR)/xdec.lef $(HANDOFF_DIR)/xdec.v $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xdec_$(corner).lib $(HANDOFF_DIR)/xdec_$(corner).spef)
handoff_check_step = echo "handoff-check: $(1)"; \
	if $(2); then passed=$$((passed + 1)); grep -h '^readback:' $(3) | sed 's/^/    /'; \
	else failed=$$((failed + 1)); grep -h -E '^readback:|ERROR|Error' $(3) | tail -4 | sed 's/^/    /'; echo "FAIL handoff check: $(1), see $(3)"; fi
handoff-check:
	@for file in $(HANDOFF_CHECK_FILES); do \
	    if [ ! -s $$file ]; then echo "FAIL handoff check: missing view $$file"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	$(call handoff_check_step,abstract and timing models as eight copies,$(call handoff_readback,handoff_place_check,place,HANDOFF_PLACE_ALLOW),$(HANDOFF_DIR)/readback_place.log); \
	$(call handoff_check_step,netlist with SS parasitics and func constraints,$(call handoff_readback,handoff_timing_check,func_ss,HANDOFF_FUNC_ALLOW,HANDOFF_CORNER=ss HANDOFF_MODE=func),$(HANDOFF_DIR)/readback_func_ss.log); \
	$(call handoff_check_step,netlist with TT parasitics and func constraints,$(call handoff_readback,handoff_timing_check,func_tt,HANDOFF_FUNC_ALLOW,HANDOFF_CORNER=tt HANDOFF_MODE=func),$(HANDOFF_DIR)/readback_func_tt.log); \
	$(call handoff_check_step,netlist with FF parasitics and shift constraints,$(call handoff_readback,handoff_timing_check,shift_ff,HANDOFF_SHIFT_ALLOW,HANDOFF_CORNER=ff HANDOFF_MODE=shift),$(HANDOFF_DIR)/readback_shift_ff.log); \
	$(call handoff_check_step,layout against the abstract,$(PYTHON_EXE) flow/handoff_gds_check.py $(HANDOFF_DIR)/xdec.gds $(HANDOFF_DIR)/xdec.lef > $(HANDOFF_DIR)/readback_gds.log 2>&1,$(HANDOFF_DIR)/readback_gds.log); \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that the read-back fails on a truncated abstract
# The bad folder holds links to every view but the abstract, which is cut after half its
# lines, and only a failing check with a FAIL line of its own passes here.
HANDOFF_BAD_DIR ?= build/handoff-bad
handoff-check-fail:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@for file in $(filter-out %.lef,$(HANDOFF_CHECK_FILES)); do ln -s $$(readlink -f $$file) $(HANDOFF_BAD_DIR)/; done
	@lines=$$(wc -l < $(HANDOFF_DIR)/xdec.lef); head -n $$((lines / 2)) $(HANDOFF_DIR)/xdec.lef > $(HANDOFF_BAD_DIR)/xdec.lef; \
	echo "handoff-check-fail: $(HANDOFF_DIR)/xdec.lef cut to $$((lines / 2)) of its $$lines lines, FAIL expected"
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD_DIR)/check.log; echo "MISSED handoff-check-fail: the read-back passed"; exit 1; fi
	@sed 's/^/    /' $(HANDOFF_BAD_DIR)/check.log
	@grep -q '^FAIL handoff check: abstract' $(HANDOFF_BAD_DIR)/check.log || { echo "MISSED handoff-check-fail: no FAIL line for the abstract"; exit 1; }
	@echo "detected: a truncated abstract"

# Lane report as a document, from the last lane report
LANE_DOC ?= doc/lane_report.rst
lane-report-doc:
	@tclsh scripts/lane_table.tcl $(LANE_REPORT) $(LANE_DOC)

# Outline, pin map, supply straps and clock insertion in the integration notes, from the views
handoff-doc:
	@tclsh flow/handoff_pin_table.tcl $(HANDOFF_DIR)/xdec.lef doc/integration.rst $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xdec_$(corner).lib)

# Transmit check trial, run on demand
# It times one lane's pins as built, with 40 ps more before its port buffer, and with its
# falling-edge state flop on the rising edge.
.PHONY: transmit-data-check
transmit-data-check: $(PNR_DIR)/6_final.def
	@mkdir -p $(PNR_DIR)/reports
	@for corner in SS FF; do \
	    export CORNER=$$corner; $(call layout_stage,transmit_data_check,reports/transmit_data_check_$$corner) && \
	    grep '^transmit check:' $(PNR_DIR)/reports/transmit_data_check_$$corner.log || exit 1; \
	done

# The routed-layout stages on bad inputs, where each must stop
# Copies of the stages run on copies of their input databases: the shift stage without its
# repair, the balance choosing the master that leaves each lane the least margin and undoing
# none, the trim with a setup floor of -9 ps and a loss allowance for the other lanes of 0.1 ps,
# and the slew stage without its buffers at half the kit's slew limit, since the routed layout
# leaves no pin over the stage's own bound.
FAIL_PNR_DIR := build/routed-fail
.PHONY: routed-stages-fail
routed-stages-fail: $(PNR_DIR)/5_4_trim.def
	@mkdir -p $(FAIL_PNR_DIR)
	@cp $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/5_3_shift.odb $(PNR_DIR)/5_3_balance.odb $(PNR_DIR)/5_4_trim.odb $(FAIL_PNR_DIR)/
	@sed -e 's/^  repair_hold_on_extracted_wires .*$$/  puts "shift route: repair left out"/' \
	    -e 's/^  set violations \[detailed_route_num_drvs\]$$//' flow/shift_route.tcl > $(FAIL_PNR_DIR)/shift_route.tcl
	@sed -e 's/^source flow\/settings.tcl$$/&\nset transmit_balance_gain -100/' \
	    -e 's/\[lane_margin $$trial\] > \[lindex $$best 0\]/[lane_margin $$trial] < [lindex $$best 0]/' \
	    -e 's/^  set undo \[lanes_to_undo .*$$/  set undo {}/' flow/transmit_balance.tcl > $(FAIL_PNR_DIR)/transmit_balance.tcl
	@sed -e 's/^source flow\/settings.tcl$$/&\nset transmit_trim_other_loss 0.1\nset transmit_trim_setup_floor -9/' flow/transmit_trim.tcl > $(FAIL_PNR_DIR)/transmit_trim.tcl
	@sed -e 's/^source flow\/settings.tcl$$/&\nset slew_route_limit_share 0.5/' \
	    -e 's/^set pins \[slew_table before .*$$/&\nset pins {}/' flow/slew_route.tcl > $(FAIL_PNR_DIR)/slew_route.tcl
	@for stage in shift_route transmit_balance transmit_trim slew_route; do \
	    if (export PNR_DIR=$(FAIL_PNR_DIR); $(call layout_script,$(FAIL_PNR_DIR)/$$stage.tcl,$(FAIL_PNR_DIR)/$$stage.log)); then \
	        echo "MISSED $$stage on a bad input"; exit 1; fi; \
	    grep -q -E 'ends under the margin and|came out worse than the (stage|trim) allows|still over' $(FAIL_PNR_DIR)/$$stage.log || \
	        { echo "MISSED $$stage: it stopped for another reason"; tail -3 $(FAIL_PNR_DIR)/$$stage.log; exit 1; }; \
	    echo "detected: $$stage on a bad input: $$(grep -h -E '^Error' $(FAIL_PNR_DIR)/$$stage.log | tail -1)"; \
	done
