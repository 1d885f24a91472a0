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

# The changed area around spare cluster 48, in microns, with only the rerouted nets' wiring
ECO_AREA := 225 115 290 160
eco_area_picture = cd $(CURDIR) && python3 scripts/eco_area_def.py $(ECO_PNR)/6_final.def $(ECO_PNR)/reports/eco2_nets.txt \
	$(ECO_PNR)/eco2_area.def && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR)/eco2_area.def PICTURE_PNG=$(1) PICTURE_WIDTH=900 \
	PICTURE_AREA='$(ECO_AREA)' nice $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_PNR)/picture_area.log

# Equivalence of the ECO netlist
# The patched RTL is proved equal to its synthesis in the copy, and that synthesis equal to the
# ECO netlist register by register, with the list of used spares that the ECO stage wrote.
.PHONY: eco2-eqcheck eco2-eqcheck-fail eco2-eqcheck-gate-fail eco2-eqcheck-swap-fail eco2-spare-refusal
ECO_SPARES_USED := build/pnr-eco/spares_used.csv
eco2-eqcheck:
	@$(MAKE) --no-print-directory -C $(ECO_DIR) equivalence EQ_NETLIST=build/pnr-eco/6_final.v EQ_SPARES_USED=$(ECO_SPARES_USED)

# Show that the layout step fails on a bad ECO netlist or a wrong list
# The used AND5 becomes an OR5 in a copy of the ECO netlist, which is compared with the patched
# synthesis. Then the list gives each of the two flops the other's register. Only exit 1 passes
# in either run.
ECO_FAULT_GATE := spare_48_and5_0
eco2-eqcheck-fail: eco2-eqcheck-gate-fail eco2-eqcheck-swap-fail
eco2-eqcheck-gate-fail:
	@rm -rf $(EQ_DIR)/eco2-fail && mkdir -p $(EQ_DIR)/eco2-fail/in
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_DIR)/$(SYNTH_NETLIST) > $(EQ_DIR)/eco2-fail/in/golden.v
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_PNR)/6_final.v \
	    | python3 tools/eqcheck/strip_spares.py $(ECO_DIR)/$(ECO_SPARES_USED) $(ECO_DIR)/$(SYNTH_NETLIST) \
	    | python3 tools/eqcheck/swap_gate.py AND5x1_ASAP7_75t_L OR5x1_ASAP7_75t_L $(ECO_FAULT_GATE) > $(EQ_DIR)/eco2-fail/in/net.v
	@$(call eq_job,netlist.yaml.in,$(EQ_DIR)/eco2-fail,$(EQ_LAYOUT_WALL_S))
	@echo "eqcheck: patched synthesis against the ECO netlist with $(ECO_FAULT_GATE) made an OR5, exit 1 expected"
	@$(call eq_run,$(EQ_DIR)/eco2-fail,swapped spare gate); test $$status -eq 1

eco2-eqcheck-swap-fail:
	@rm -rf $(EQ_DIR)/eco2-swap && mkdir -p $(EQ_DIR)/eco2-swap/in
	@awk -F, 'BEGIN { OFS = "," } /^#/ || $$2 != "flop" { print; next } \
	    { registers[++n] = $$4; rows[n] = $$0 } END { if (n != 2) exit 1; \
	      for (i = 1; i <= 2; i++) { $$0 = rows[i]; $$4 = registers[3 - i]; print } }' \
	    $(ECO_DIR)/$(ECO_SPARES_USED) > $(EQ_DIR)/eco2-swap/spares_used.csv \
	    || { echo "eqcheck: the list does not hold two flops"; exit 1; }
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_DIR)/$(SYNTH_NETLIST) > $(EQ_DIR)/eco2-swap/in/golden.v
	@python3 tools/eqcheck/strip_ports.py xdec $(EQ_REMOVED_PORTS) < $(ECO_PNR)/6_final.v \
	    | python3 tools/eqcheck/strip_spares.py $(EQ_DIR)/eco2-swap/spares_used.csv $(ECO_DIR)/$(SYNTH_NETLIST) > $(EQ_DIR)/eco2-swap/in/net.v
	@$(call eq_job,netlist.yaml.in,$(EQ_DIR)/eco2-swap,$(EQ_LAYOUT_WALL_S))
	@echo "eqcheck: patched synthesis against the ECO netlist with the two spare flops' registers swapped, exit 1 expected"
	@$(call eq_run,$(EQ_DIR)/eco2-swap,swapped flop registers); test $$status -eq 1

# Show that the spares step refuses a spare in use that the list leaves out
# The step must first pass on the ECO netlist with its list. Then one copy has one more spare gate
# of cluster 48 on a register's data input, and another the read input of metal revision bit 0 on
# the cluster's high tie, and the step must stop on each with a line that names the spare.
ECO_PLANTED_SPARE := spare_48_nand2_0
ECO_PLANTED_TIE := spare_48_tiehi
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
	@revision=$$(grep -o '\.C2(_027879_)' $(ECO_PNR)/6_final.v | wc -l); test "$$revision" -eq 1 \
	    || { echo "eqcheck: no single read pin of metal revision bit 0 to move"; exit 1; }
	@sed 's/\.C2(_027879_)/.C2(spare_48_high)/' $(ECO_PNR)/6_final.v > $(EQ_DIR)/eco2-refusal/tie.v
	@echo "eqcheck: spares step with the list on a netlist whose revision bit 0 reads $(ECO_PLANTED_TIE), failure expected"
	@if python3 tools/eqcheck/strip_spares.py $(ECO_DIR)/$(ECO_SPARES_USED) $(ECO_DIR)/$(SYNTH_NETLIST) \
	    < $(EQ_DIR)/eco2-refusal/tie.v > /dev/null 2> $(EQ_DIR)/eco2-refusal/tie.log; then \
	    echo "eqcheck: the spares step let $(ECO_PLANTED_TIE) drive release logic"; exit 1; \
	fi
	@grep -q "^strip_spares: $(ECO_PLANTED_TIE) .*in use" $(EQ_DIR)/eco2-refusal/tie.log \
	    || { echo "eqcheck: the spares step failed without naming $(ECO_PLANTED_TIE):"; cat $(EQ_DIR)/eco2-refusal/tie.log; exit 1; }
	@sed 's/^/    /' $(EQ_DIR)/eco2-refusal/tie.log
	@echo "eqcheck: the spares step refused both unlisted spares in use"
