# Synthesis and equivalence recipes

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_NAMES := fakeram7_64x256 fakeregfile_128x64

# Synthesis settings
SYN_DIR := build/syn
SYN_THREADS := 4
SYN_VT := LVT RVT
SYN_SDC := constraints/func.sdc
RTL_LIST ?= rtl/files.f
RTL_SOURCES = $(shell sed -e 's#//.*##' -e 's/\#.*//' -e '/^[[:space:]]*+/d' $(RTL_LIST) 2>/dev/null)
SYNTH_NETLIST := $(SYN_DIR)/xdec.v

# Track the synthesis inputs by content
# The stamp is rewritten only when a checksum changes, so a touched but unchanged file
# does not start a new synthesis.
SYN_INPUTS = $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(SYN_SDC)
$(SYN_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYN_INPUTS) > $@.new
	@echo "$(SYN_VT) $(SYN_THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: inputs changed"; fi

# Synthesize
$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	@echo "synth: gatesyn on $(RTL_LIST), $(SYN_THREADS) threads, Vt $(SYN_VT)"
	@nice gatesyn tools/synth.tcl $(SYN_DIR) $(RTL_LIST) $(SYN_SDC) $(SYN_THREADS) $(SYN_VT) \
	    > $(SYN_DIR)/synth.log 2>&1 || { tail -40 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[012]' $(SYN_DIR)/synth.log
	@sed -n '3,17p' $(SYN_DIR)/xdec.report.txt

# Equivalence settings
# eqcheck refuses paths through links and inputs in its working folder, so the job runs in
# the real build folder with its inputs one folder below.
EQ_DIR := build/eq
EQ_NETLIST ?= build/pnr/3_place.v
EQ_THREADS := 4
EQ_WALL_S := 2400
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
comma := ,
space := $(subst x, ,x)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQ_LIBS))))
EQ_REMOVED_PORTS := scan_out

# Prove the netlist equal to the RTL
# Scan is compared in functional mode: scan_en and scan_mode are held at 0 and the scan
# outputs come off both designs. Several clocks need control_rule off, so glitches and
# crossings are left to the crossings check of sign-off.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from $(RTL_LIST)"
	@gatesyn ref --top xdec $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "eqcheck: candidate $(EQ_NETLIST) without $(EQ_REMOVED_PORTS)"
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	@golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.findings; then \
	    golden_x=dont_care; echo "eqcheck: the reference holds x, undriven nets or full cases, so golden_x is dont_care"; \
	fi; \
	sed -e "s#@LIBERTY@#$(EQ_LIB_LIST)#" \
	    -e "s#@GOLDEN_X@#$$golden_x#" -e "s#@THREADS@#$(EQ_THREADS)#" -e "s#@WALL@#$(EQ_WALL_S)#" \
	    tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving, at most $(EQ_WALL_S) s on $(EQ_THREADS) threads"
	@cd $$(readlink -f $(EQ_DIR)) && nice eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	tail -15 run.log; echo "eqcheck: exit $$status"; exit $$status
