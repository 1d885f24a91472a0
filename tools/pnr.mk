# Layout tools

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PYTHON_EXE ?= python3

# Messages that the layout may pass under --no-guess, each with its reason:
# STA-9737 and STA-9740, the transmit pins are compared on the launching edge on purpose
# (multicycle 0 for setup, -1 for hold), which the constraints explain.
# STA-3438, the transmit window is written as -max -40 and -min 40 ps against the forwarded
# clock, the form in which sign-off takes a window of 40 ps on either side of its edge.
# The check messages below pass only with exactly the count given, so that one more gap of
# their kind stops the report again:
# STA-9760 (check_setup, 5 inputs; report_checks, 1), the four resets are bounded by
# set_max_delay alone, as asynchronous inputs with no port budget, and scan_clk has no
# clock in functional mode.
# STA-9761 and STA-9764 (1 output, 1 end), tx_fwd_clk is the forwarded clock's own port,
# which carries its generated clock and so takes no output delay.
PNR_ALLOW ?= STA-9737,STA-9740,STA-3438,STA-9760:5 input port(s) missing set_input_delay,STA-9760:1 input(s) have no delay,STA-9761:1 output port(s) missing set_output_delay,STA-9764:1 unconstrained endpoint(s)

# The repair steps with the layout tool's own commands and options, sourced by every stage
PNR_REPAIR_HOOK ?= tools/hooks/repair.tcl
export PNR_REPAIR_HOOK

# One stage: $(1) is the script in flow/, $(2) the name of its log
# The wall time and peak memory of each stage go to its .time file.
layout_stage = cd $(CURDIR) && nice /usr/bin/time -f '%e s wall, %M kB peak' -o $(PNR_DIR)/$(2).time \
	$(LAYPNR) -threads $(PNR_THREADS) -exit -log $(PNR_DIR)/$(2).log flow/$(1).tcl > /dev/null

# A layout script from any folder: $(1) the script, $(2) its log; PNR_DIR as the caller sets it
layout_script = cd $(CURDIR) && nice $(LAYPNR) -threads $(PNR_THREADS) -exit -log $(2) $(1) > /dev/null

# The GDS merge in KLayout: $(1) the routed DEF, $(2) the GDS
layout_gds = cd $(CURDIR) && nice $(PYTHON_EXE) flow/gds.py $(1) $(2) xdec > $(PNR_DIR)/6_gds.log

# A report that stops at what the constraints leave open or match nothing
layout_report = cd $(CURDIR) && PNR_REPORT_HOOK=tools/hooks/report_checks.tcl nice $(LAYPNR) -threads $(PNR_THREADS) --no-guess --allow '$(PNR_ALLOW)' -exit \
	-log $(PNR_DIR)/$(2).log flow/$(1).tcl > /dev/null

# The floorplan and scan check: $(1) the scan netlist's DEF, $(2) the placed DEF, $(3) its report
layout_check = cd $(CURDIR) && START_DEF=$(1) PLACED_DEF=$(2) nice $(LAYPNR) -threads $(PNR_THREADS) -exit \
	-log $(3) scripts/check_floorplan.tcl > /dev/null || { grep -E '^(PASS|FAIL)|Error' $(3); exit 1; }

# A picture: $(1) the DEF, $(2) the PNG, $(3) its width in pixels
layout_picture = cd $(CURDIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
	nice $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log
