# Hand-off tools

LAYPNR ?= laypnr
HANDOFF_THREADS ?= 4

# One hand-off session: $(1) the script in flow/, $(2) the view, which names its log
# The final database must keep its date through the session, or the views would mix two
# layouts when the layout is rebuilt meanwhile.
handoff_session = cd $(CURDIR) && layout_date=$$(stat -c %Y $(PNR_DIR)/6_final.odb) && \
	{ HANDOFF_VIEW=$(2) nice /usr/bin/time -f '%e s wall, %M kB peak' -o $(HANDOFF_DIR)/$(2).time \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_DIR)/$(2).log flow/$(1).tcl > /dev/null \
	  || { grep -E 'ERROR|Error' $(HANDOFF_DIR)/$(2).log; exit 1; }; } && \
	grep '^handoff:' $(HANDOFF_DIR)/$(2).log && \
	{ test "$$(stat -c %Y $(PNR_DIR)/6_final.odb)" = "$$layout_date" \
	  || { echo "handoff: the final layout was rebuilt during the $(2) session, so run make handoff again"; exit 1; }; }

# One comparison session: $(1) block or model, $(2) the corner
handoff_compare_session = cd $(CURDIR) && HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUTPUT=$(HANDOFF_DIR)/compare_$(1)_$(2).tsv \
	nice $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_DIR)/compare_$(1)_$(2).log flow/handoff_compare.tcl > /dev/null \
	|| { grep -E 'ERROR|Error' $(HANDOFF_DIR)/compare_$(1)_$(2).log; echo "FAIL handoff compare: the $(1) session at $(2) stopped"; exit 1; }; \
	grep '^compare: wrote' $(HANDOFF_DIR)/compare_$(1)_$(2).log

# Messages that the read-back sessions may pass under --no-guess, each with its reason:
# STA-9716 (32 pins in each model), the models describe functional mode, so the scan outputs have no arc.
# DRT-9890, the kit's density rules belong to fill, which pin access does not do.
# In func, those of the layout report (PNR_ALLOW in tools/pnr.mk), read from the same
# constraints, except that the final netlist has 29 ends without a constraint: the 28
# reserved snoop-bus bits, which nothing reads, and tx_fwd_clk.
# In shift, STA-9760 (4 inputs), the resets are bounded by set_max_delay alone, and
# STA-9764 (28 ends), the reserved snoop-bus bits.
HANDOFF_PLACE_ALLOW ?= STA-9716:The same holds in 31 more place(s),DRT-9890
HANDOFF_FUNC_ALLOW ?= STA-9737,STA-9740,STA-3438,STA-9760:5 input port(s) missing set_input_delay,STA-9760:1 input(s) have no delay,STA-9761:1 output port(s) missing set_output_delay,STA-9764:29 unconstrained endpoint(s),STA-9767:2 data pin(s) beside a clock with no clock gating check
HANDOFF_SHIFT_ALLOW ?= STA-9760:4 input port(s) missing set_input_delay,STA-9764:28 unconstrained endpoint(s)

# One read-back session in a fresh layout tool: $(1) the script in flow/, $(2) its log name,
# $(3) the name of the variable that lists the messages allowed, $(4) extra environment
# The run stops on any other error or guess, and ends by the script's own verdict.
handoff_readback = cd $(CURDIR) && HANDOFF_READBACK_HOOK=tools/hooks/readback.tcl $(4) nice $(LAYPNR) -threads $(HANDOFF_THREADS) --no-guess --allow '$($(3))' -exit \
	-log $(HANDOFF_DIR)/readback_$(2).log flow/$(1).tcl > /dev/null
