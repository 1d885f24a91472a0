# ECO recipes

# Synthesize the ECO's patch logic
# The logic is combinational, is timed by its own budgets, and maps onto the same slow libraries, Vt and barred cells as the
# block, so that the layout stage can copy its cells into the release database.
ECO_LOGIC_SOURCE := eco/stall_snoop_logic.sv
ECO_LOGIC_SDC := eco/stall_snoop_logic.sdc
ECO_LOGIC_TOP := stall_snoop_logic
ECO_LOGIC_LIBS = $(foreach vt,$(SYN_VT),$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO_LOGIC_DONT_USE := '*x1p*_ASAP7*' '*xp*_ASAP7*'

$(ECO_LOGIC_NETLIST): $(ECO_LOGIC_SOURCE) $(ECO_LOGIC_SDC) tools/eco.mk
	@mkdir -p $(@D)
	@echo "eco: gatesyn on $(ECO_LOGIC_SOURCE)"
	@gatesyn --top $(ECO_LOGIC_TOP) $(addprefix --lib ,$(ECO_LOGIC_LIBS)) $(addprefix --dont-use ,$(ECO_LOGIC_DONT_USE)) \
	    --sdc $(ECO_LOGIC_SDC) --same-polarity -o $@ $(ECO_LOGIC_SOURCE) > $(@D)/logic.log 2>&1 || { tail -20 $(@D)/logic.log; exit 1; }
	@grep -c '_ASAP7_75t_' $@ | sed 's/^/eco: patch logic cells /'

# The ECO layout stage on the release database, and its GDS and picture
# The stage reads the release layout in build/pnr and writes the ECO layout into the patched
# copy's build folder under the release's file names, so that the copy's checks and views read
# it as they read a final layout.
eco_layout_stage = cd $(CURDIR) && ECO_RELEASE_DIR=$(PNR_DIR) ECO_OUT_DIR=$(ECO_PNR) ECO_LOGIC=$(ECO_LOGIC_NETLIST) \
	nice /usr/bin/time -f '%e s wall, %M kB peak' -o $(ECO_PNR)/eco1.time \
	$(LAYPNR) -threads $(PNR_THREADS) -exit -log $(ECO_PNR)/eco1.log flow/eco1.tcl > /dev/null \
	|| { grep -E '^eco:|ERROR|Error' $(ECO_PNR)/eco1.log | tail -20; exit 1; }; \
	grep -E '^eco:' $(ECO_PNR)/eco1.log
eco_layout_gds = cd $(CURDIR) && nice $(PYTHON_EXE) flow/gds.py $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds xdec > $(ECO_PNR)/6_gds.log
eco_layout_picture = $(call layout_picture,$(ECO_PNR)/6_final.def,$(1),$(2))

# Equivalence of the ECO netlist
# The patched RTL is proved equal to its synthesis in the copy, and that synthesis equal to the
# ECO netlist register by register, as for release 1.0.
.PHONY: eco-eqcheck eco-eqcheck-fail
eco-eqcheck:
	@$(MAKE) --no-print-directory -C $(ECO_DIR) equivalence EQ_NETLIST=build/pnr-eco/6_final.v

# Show that the layout step fails on a bad ECO netlist
# One AND gate of the patch logic becomes an OR in a copy of the ECO netlist, which is compared
# with the patched synthesis, and only exit 1 passes here.
ECO_FAULT_PATTERN := AND2x2_ASAP7_75t_R eco1_logic_
eco-eqcheck-fail:
	@rm -rf $(EQ_DIR)/eco-fail && mkdir -p $(EQ_DIR)/eco-fail/in
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_DIR)/$(SYNTH_NETLIST) > $(EQ_DIR)/eco-fail/in/golden.v
	@gate=$$(grep -o -m1 '$(ECO_FAULT_PATTERN)[0-9_]*' $(ECO_PNR)/6_final.v | cut -d' ' -f2); \
	test -n "$$gate" || { echo "eqcheck: no patch gate to swap"; exit 1; }; \
	python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_PNR)/6_final.v \
	    | python3 tools/eqcheck/swap_gate.py $(EQ_FAULT_CELL) $(EQ_FAULT_SWAP) $$gate > $(EQ_DIR)/eco-fail/in/net.v
	@$(call eq_job,netlist.yaml.in,$(EQ_DIR)/eco-fail,$(EQ_LAYOUT_WALL_S))
	@echo "eqcheck: patched synthesis against the ECO netlist with one swapped patch gate, exit 1 expected"
	@$(call eq_run,$(EQ_DIR)/eco-fail,swapped patch gate); test $$status -eq 1
