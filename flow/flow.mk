# Layout stages

PNR_DIR ?= build/pnr
NETLIST ?= build/syn/xdec.v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
PLACEMENT_PICTURE ?= doc/images/placement.png
LAYOUT_PICTURE ?= doc/images/layout.png
export PNR_DIR NETLIST SDC SHIFT_SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/units.tcl flow/stage_report.tcl

# Each stage runs again when the content of its inputs changes. A stage's sum file is
# rewritten only when the sums differ, so its date moves only then.
define stage_sum
$(PNR_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call stage_sum,1_floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(SDC),$(NETLIST)))
$(eval $(call stage_sum,2_scan_swap,$(FLOW_COMMON) flow/scan_swap.tcl $(SDC),$(PNR_DIR)/1_floorplan.def))
$(eval $(call stage_sum,3_1_global,$(FLOW_COMMON) flow/place.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def))
$(eval $(call stage_sum,3_2_stitch,$(FLOW_COMMON) flow/scan_stitch.tcl $(SDC),$(PNR_DIR)/3_1_global.def))
$(eval $(call stage_sum,3_place,$(FLOW_COMMON) flow/detail_place.tcl $(SDC),$(PNR_DIR)/3_2_stitch.def))
$(eval $(call stage_sum,3_report,$(FLOW_COMMON) flow/report_place.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_transmit,$(FLOW_COMMON) flow/transmit_trial.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_check,flow/settings.tcl scripts/check_floorplan.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def $(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_picture,flow/settings.tcl flow/picture.tcl,$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,4_cts,$(FLOW_COMMON) flow/cts.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,4_shift,$(FLOW_COMMON) flow/shift_hold.tcl $(SHIFT_SDC),$(PNR_DIR)/4_cts.def))
$(eval $(call stage_sum,5_1_grt,$(FLOW_COMMON) flow/global_route.tcl $(SDC),$(PNR_DIR)/4_shift.def))
$(eval $(call stage_sum,5_2_route,$(FLOW_COMMON) flow/route.tcl $(SDC),$(PNR_DIR)/5_1_grt.def))
$(eval $(call stage_sum,6_final,$(FLOW_COMMON) flow/finish.tcl $(SDC),$(PNR_DIR)/5_2_route.def))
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

$(PNR_DIR)/3_2_stitch.def: $(PNR_DIR)/3_2_stitch.sum
	$(call layout_stage,scan_stitch,3_2_stitch)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.sum
	$(call layout_stage,detail_place,3_place)

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.sum
	$(call layout_stage,cts,4_cts)

$(PNR_DIR)/4_shift.def: $(PNR_DIR)/4_shift.sum
	$(call layout_stage,shift_hold,4_shift)

$(PNR_DIR)/5_1_grt.def: $(PNR_DIR)/5_1_grt.sum
	$(call layout_stage,global_route,5_1_grt)

$(PNR_DIR)/5_2_route.def: $(PNR_DIR)/5_2_route.sum
	$(call layout_stage,route,5_2_route)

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
HANDOFF_CORNERS := ss ff
export HANDOFF_DIR VIEWS_SDC

HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/xdec.gds $(HANDOFF_DIR)/xdec.lef $(HANDOFF_DIR)/xdec.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/xdec_$(corner).lib $(HANDOFF_DIR)/xdec_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc

$(HANDOFF_DIR)/xdec_%.lib $(HANDOFF_DIR)/xdec_%.spef: $(PNR_DIR)/6_final.def flow/handoff.tcl flow/settings.tcl $(VIEWS_SDC) $(SDC)
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,handoff,$*)

$(HANDOFF_DIR)/xdec.lef: $(PNR_DIR)/6_final.def flow/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_session,handoff_abstract,abstract)

$(HANDOFF_DIR)/xdec.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/xdec.v: $(PNR_DIR)/6_final.def
	@mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/6_final.v $@

$(HANDOFF_DIR)/func.sdc: $(SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Check that no view is older than the layout, then summarize every view
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_LAYOUT_VIEWS); do \
	    test $$view -nt $(PNR_DIR)/6_final.odb || \
	    { echo "handoff: $$view is older than the final layout, which was rebuilt meanwhile, so run make handoff again"; exit 1; }; \
	done
	@tclsh flow/handoff_summary.tcl $(HANDOFF_VIEWS)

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
