# Layout stages

PNR_DIR ?= build/pnr
NETLIST ?= build/syn/xdec.v
SDC ?= constraints/func.sdc
PLACEMENT_PICTURE ?= doc/images/placement.png
export PNR_DIR NETLIST SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl

# Each stage runs again when the content of its inputs changes. A stage's sum file is
# rewritten only when the sums differ, so its date moves only then.
define stage_sum
$(PNR_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call stage_sum,1_floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(NETLIST) $(SDC)))
$(eval $(call stage_sum,2_scan_swap,$(FLOW_COMMON) flow/scan_swap.tcl $(SDC),$(PNR_DIR)/1_floorplan.def))
$(eval $(call stage_sum,3_1_global,$(FLOW_COMMON) flow/units.tcl flow/place.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def))
$(eval $(call stage_sum,3_2_stitch,$(FLOW_COMMON) flow/scan_stitch.tcl $(SDC),$(PNR_DIR)/3_1_global.def))
$(eval $(call stage_sum,3_place,$(FLOW_COMMON) flow/detail_place.tcl $(SDC),$(PNR_DIR)/3_2_stitch.def))
$(eval $(call stage_sum,3_report,$(FLOW_COMMON) flow/report_place.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_transmit,$(FLOW_COMMON) flow/units.tcl flow/transmit_trial.tcl $(SDC),$(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_check,flow/settings.tcl scripts/check_floorplan.tcl $(SDC),$(PNR_DIR)/2_scan_swap.def $(PNR_DIR)/3_place.def))
$(eval $(call stage_sum,3_picture,flow/settings.tcl flow/picture.tcl,$(PNR_DIR)/3_place.def))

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

.PHONY: floorplan place check-floorplan placement-picture FORCE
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
