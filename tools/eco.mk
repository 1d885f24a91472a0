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
