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
