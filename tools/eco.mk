# ECO 2 recipes

# The ECO layout stage on the release 2.0 database, and its GDS
# The stage reads the release layout in build/pnr and writes the ECO layout into the patched
# copy's build folder under the release's file names, so that the copy's checks and views read
# it as they read a final layout.
eco_layout_stage = cd $(CURDIR) && ECO_BASE_DIR=$(PNR_DIR) ECO_OUT_DIR=$(ECO_PNR) \
	nice /usr/bin/time -f '%e s wall, %M kB peak' -o $(ECO_PNR)/eco2.time \
	$(LAYPNR) -threads $(PNR_THREADS) -exit -log $(ECO_PNR)/eco2.log flow/eco2.tcl > /dev/null \
	|| { grep -E '^eco:|ERROR|Error' $(ECO_PNR)/eco2.log | tail -20; exit 1; }; \
	grep -E '^eco:' $(ECO_PNR)/eco2.log
eco_layout_gds = cd $(CURDIR) && nice $(PYTHON_EXE) flow/gds.py $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds xdec > $(ECO_PNR)/6_gds.log

# The changed area around spare cluster 48, in microns
ECO_AREA := 225 115 290 160
eco_area_picture = cd $(CURDIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/6_final.def PICTURE_PNG=$(1) PICTURE_WIDTH=900 \
	PICTURE_AREA='$(ECO_AREA)' PICTURE_NETS='eco2_*' nice $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_PNR)/picture_area.log

# Equivalence of the ECO netlist
# The patched RTL is proved equal to its synthesis in the copy, and that synthesis equal to the
# ECO netlist register by register, with the list of used spares that the ECO stage wrote.
.PHONY: eco2-eqcheck eco2-eqcheck-fail eco2-spare-refusal
ECO_SPARES_USED := build/pnr-eco/spares_used.csv
eco2-eqcheck:
	@$(MAKE) --no-print-directory -C $(ECO_DIR) equivalence EQ_NETLIST=build/pnr-eco/6_final.v EQ_SPARES_USED=$(ECO_SPARES_USED)

# Show that the layout step fails on a bad ECO netlist
# The used AND5 becomes an OR5 in a copy of the ECO netlist, which is compared with the patched
# synthesis, and only exit 1 passes here.
ECO_FAULT_GATE := spare_48_and5_0
eco2-eqcheck-fail:
	@rm -rf $(EQ_DIR)/eco2-fail && mkdir -p $(EQ_DIR)/eco2-fail/in
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_DIR)/$(SYNTH_NETLIST) > $(EQ_DIR)/eco2-fail/in/golden.v
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_PNR)/6_final.v \
	    | python3 tools/eqcheck/strip_spares.py $(ECO_DIR)/$(ECO_SPARES_USED) $(ECO_DIR)/$(SYNTH_NETLIST) \
	    | python3 tools/eqcheck/swap_gate.py AND5x1_ASAP7_75t_L OR5x1_ASAP7_75t_L $(ECO_FAULT_GATE) > $(EQ_DIR)/eco2-fail/in/net.v
	@$(call eq_job,netlist.yaml.in,$(EQ_DIR)/eco2-fail,$(EQ_LAYOUT_WALL_S))
	@echo "eqcheck: patched synthesis against the ECO netlist with $(ECO_FAULT_GATE) made an OR5, exit 1 expected"
	@$(call eq_run,$(EQ_DIR)/eco2-fail,swapped spare gate); test $$status -eq 1

# Show that the spares step refuses a spare in use that the list leaves out
# The step must first pass on the ECO netlist with its list. Then a copy has one more spare gate
# of cluster 48 on a register's data input, and the step must stop on it with a line that names it.
ECO_PLANTED_SPARE := spare_48_nand2_0
eco2-spare-refusal:
	@mkdir -p $(EQ_DIR)/eco2-refusal
	@python3 tools/eqcheck/strip_spares.py $(ECO_DIR)/$(ECO_SPARES_USED) $(ECO_DIR)/$(SYNTH_NETLIST) < $(ECO_PNR)/6_final.v \
	    > $(EQ_DIR)/eco2-refusal/clean.v || { echo "eqcheck: the spares step fails on the ECO netlist with its list"; exit 1; }
	@python3 tools/eqcheck/use_spare.py $(ECO_PLANTED_SPARE) < $(ECO_PNR)/6_final.v > $(EQ_DIR)/eco2-refusal/planted.v
	@echo "eqcheck: spares step with the list on a netlist that also uses $(ECO_PLANTED_SPARE), failure expected"
	@if python3 tools/eqcheck/strip_spares.py $(ECO_DIR)/$(ECO_SPARES_USED) $(ECO_DIR)/$(SYNTH_NETLIST) \
	    < $(EQ_DIR)/eco2-refusal/planted.v > /dev/null 2> $(EQ_DIR)/eco2-refusal/planted.log; then \
	    echo "eqcheck: the spares step took out $(ECO_PLANTED_SPARE) in use"; exit 1; \
	fi
	@grep -q "^strip_spares: $(ECO_PLANTED_SPARE) .*in use" $(EQ_DIR)/eco2-refusal/planted.log \
	    || { echo "eqcheck: the spares step failed without naming $(ECO_PLANTED_SPARE):"; cat $(EQ_DIR)/eco2-refusal/planted.log; exit 1; }
	@sed 's/^/    /' $(EQ_DIR)/eco2-refusal/planted.log
	@echo "eqcheck: the spares step refused the unlisted spare in use"
