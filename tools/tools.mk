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
# eqcheck refuses paths through links and inputs in its working folder, so each job runs in
# the real build folder with its inputs one folder below.
EQ_DIR := build/eq
EQ_NETLIST ?= build/pnr/3_place.v
EQ_THREADS := 4
EQ_RTL_WALL_S := 360
EQ_LAYOUT_WALL_S := 240
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
comma := ,
space := $(subst x, ,x)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQ_LIBS))))
EQ_REMOVED_PORTS := scan_out
# Spares that the layout uses, each kept, and each flop paired with its register by that name
EQ_SPARES_USED ?= spares/used.csv
EQ_FAULT_CELL := AND2x2_ASAP7_75t_R
EQ_FAULT_SWAP := OR2x2_ASAP7_75t_R

# Write a job file: $(1) template, $(2) folder, $(3) wall budget, $(4) extra sed edits
eq_job = sed -e "s\#@LIBERTY@\#$(EQ_LIB_LIST)\#" -e "s\#@THREADS@\#$(EQ_THREADS)\#" -e "s\#@WALL@\#$(3)\#" $(4) \
	    tools/eqcheck/$(1) > $(2)/job.yaml

# Run a job in its real folder and keep its exit status: $(1) folder, $(2) step name
eq_run = cd $$(readlink -f $(1)) && start=$$SECONDS && nice eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -v 'search is at work' run.log | tail -12; echo "eqcheck: $(2) exit $$status after $$((SECONDS - start)) s"

# Prove the placed netlist equal to the RTL in two steps
# The RTL is proved equal to the synthesized netlist, then the synthesized netlist equal to
# the placed one register by register. Each step is a full proof, so together they prove the
# placed netlist equal to the RTL, as long as both steps read the same synthesized netlist.
# A placed netlist left from another synthesis fails the second step within two minutes,
# where a direct proof of such a pair ended undecided after 15.
.PHONY: equivalence equivalence-rtl equivalence-layout equivalence-fault equivalence-spare-fault
.NOTPARALLEL: equivalence
equivalence: equivalence-rtl equivalence-layout
	@if [ -f $(EQ_DIR)/layout/in/golden.v ] && ! cmp -s $(EQ_DIR)/rtl/in/net.v $(EQ_DIR)/layout/in/golden.v; then \
	    echo "eqcheck: $(SYNTH_NETLIST) changed between the two steps, so they prove nothing together"; exit 1; \
	fi
	@echo "eqcheck: $(EQ_NETLIST) is equal to the RTL"

# Prove the synthesized netlist equal to the RTL
# The reference must be written from exactly the RTL that was synthesized, so the synthesis
# stamp is checked again once the reference is written.
# Scan is compared in functional mode: scan_en and scan_mode are held at 0 and the scan
# outputs come off both designs. Several clocks need control_rule off, so glitches and
# crossings are left to the crossings check of sign-off.
equivalence-rtl: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/rtl && mkdir -p $(EQ_DIR)/rtl/in
	@echo "eqcheck: reference from $(RTL_LIST)"
	@gatesyn ref --top xdec $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	    --findings $(EQ_DIR)/rtl/in/ref.findings -o $(EQ_DIR)/rtl/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/rtl/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/rtl/ref.log; exit 1; }
	@sed '$$d' $(SYN_DIR)/inputs.sha256 | sha256sum --check --quiet > /dev/null 2>&1 \
	    || { echo "eqcheck: the synthesis inputs changed since $(SYNTH_NETLIST) was written, so run again"; exit 1; }
	@echo "eqcheck: candidate $(SYNTH_NETLIST) without $(EQ_REMOVED_PORTS)"
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(SYNTH_NETLIST) > $(EQ_DIR)/rtl/in/net.v
	@cp -r $(SYN_DIR)/stages $(EQ_DIR)/rtl/in/stages
	@golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/rtl/in/ref.findings; then \
	    golden_x=dont_care; echo "eqcheck: the reference holds x, undriven nets or full cases, so golden_x is dont_care"; \
	fi; \
	$(call eq_job,job.yaml.in,$(EQ_DIR)/rtl,$(EQ_RTL_WALL_S),-e "s#@GOLDEN_X@#$$golden_x#")
	@echo "eqcheck: RTL against the synthesized netlist, at most $(EQ_RTL_WALL_S) s on $(EQ_THREADS) threads"
	@$(call eq_run,$(EQ_DIR)/rtl,RTL against synthesis); exit $$status

# Prove the placed netlist equal to the synthesized one
# Both are netlists of the same libraries and the layout keeps every register's name, so
# registers pair one to one and the layout's buffers, resized cells and inverter pairs are
# compared cone by cone. A placed netlist from another synthesis fails here. The spare flops
# have no partner, so the free spares come out of the placed netlist first, and a spare that
# logic uses stops the step unless the list of used spares names it.
equivalence-layout: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/layout && mkdir -p $(EQ_DIR)/layout/in
	@if [ "$$(readlink -f $(EQ_NETLIST))" = "$$(readlink -f $(SYNTH_NETLIST))" ]; then \
	    echo "eqcheck: $(EQ_NETLIST) is the synthesized netlist, so the RTL step alone proves it"; exit 0; \
	fi; \
	echo "eqcheck: golden $(SYNTH_NETLIST), candidate $(EQ_NETLIST), both without $(EQ_REMOVED_PORTS)"; \
	python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(SYNTH_NETLIST) > $(EQ_DIR)/layout/in/golden.v && \
	python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(EQ_NETLIST) \
	    | python3 tools/eqcheck/strip_spares.py $(EQ_SPARES_USED) $(SYNTH_NETLIST) > $(EQ_DIR)/layout/in/net.v && \
	$(call eq_job,netlist.yaml.in,$(EQ_DIR)/layout,$(EQ_LAYOUT_WALL_S)) && \
	echo "eqcheck: synthesized against placed netlist, at most $(EQ_LAYOUT_WALL_S) s on $(EQ_THREADS) threads" && \
	$(call eq_run,$(EQ_DIR)/layout,synthesis against layout); exit $$status

# Show that the layout step fails on a bad netlist
# One gate of a copy of the placed netlist changes function, and only exit 1 passes here.
equivalence-fault: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/fault && mkdir -p $(EQ_DIR)/fault/in
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(SYNTH_NETLIST) > $(EQ_DIR)/fault/in/golden.v
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(EQ_NETLIST) | python3 tools/eqcheck/strip_spares.py $(EQ_SPARES_USED) $(SYNTH_NETLIST) \
	    | python3 tools/eqcheck/swap_gate.py $(EQ_FAULT_CELL) $(EQ_FAULT_SWAP) > $(EQ_DIR)/fault/in/net.v
	@$(call eq_job,netlist.yaml.in,$(EQ_DIR)/fault,$(EQ_LAYOUT_WALL_S))
	@echo "eqcheck: synthesized against a placed netlist with one swapped gate, exit 1 expected"
	@$(call eq_run,$(EQ_DIR)/fault,swapped gate); test $$status -eq 1

# Show that the spares step refuses a spare in use
# The step must first pass on the placed netlist as it is. Then one copy has a spare gate's
# output on a register's data input, and another a spare flop's data input on a register's
# data net, and the step must stop on each with a line that names that spare.
EQ_SPARE_FAULTS := spare_00_nand2_0 spare_00_flop_0
equivalence-spare-fault: $(EQ_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)/spare-fault
	@python3 tools/eqcheck/strip_spares.py $(EQ_SPARES_USED) $(SYNTH_NETLIST) < $(EQ_NETLIST) > $(EQ_DIR)/spare-fault/clean.v \
	    || { echo "eqcheck: the spares step fails on $(EQ_NETLIST) as it is"; exit 1; }
	@for spare in $(EQ_SPARE_FAULTS); do \
	    python3 tools/eqcheck/use_spare.py $$spare < $(EQ_NETLIST) > $(EQ_DIR)/spare-fault/$$spare.v || exit 1; \
	    echo "eqcheck: spares step on a netlist that uses $$spare, failure expected"; \
	    if python3 tools/eqcheck/strip_spares.py $(EQ_SPARES_USED) $(SYNTH_NETLIST) < $(EQ_DIR)/spare-fault/$$spare.v > /dev/null 2> $(EQ_DIR)/spare-fault/$$spare.log; then \
	        echo "eqcheck: the spares step took out $$spare in use"; exit 1; \
	    fi; \
	    grep -q "^strip_spares: $$spare .*in use" $(EQ_DIR)/spare-fault/$$spare.log \
	        || { echo "eqcheck: the spares step failed without naming $$spare:"; cat $(EQ_DIR)/spare-fault/$$spare.log; exit 1; }; \
	    sed 's/^/    /' $(EQ_DIR)/spare-fault/$$spare.log; \
	done
	@echo "eqcheck: the spares step refused every spare in use"
