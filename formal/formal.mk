# Property proofs
#
# make formal proves that the pending-tag gate of mutant 17 cannot be observed in functional mode,
# in three steps: the dispatch unit allocates only into a queue with room, a port channel then
# writes a tag only into a slot whose valid bit is 0, and with that the gate's inverted clock leaves
# both compares unchanged at every instant. A cone check confirms the last proof's premise that the
# pending unit's inputs come from rising-edge flops. make formal-fail runs each on a bad input,
# where it must fail.

.PHONY: formal formal-fail

FORMAL_DIR ?= build/formal
FORMAL_PENDING_INPUTS := $(addprefix u_port0.u_pending.,write_valid write_slot write_hash clear_valid clear_slot key_a key_b rst)
FORMAL_PROOFS := dispatch_room pending_invariant pending_mutant
FORMAL_FILES := $(wildcard formal/*.sv formal/*.v formal/*.sby)

# One proof task: $(1) the proof, $(2) the task; the proof tool's own expectation in each task
# decides the exit status. The tool reads its files relative to formal/, where each proof lies.
formal_task = echo "formal: $(1) $(2)"; \
	if (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/$(1)_$(2) $(1).sby $(2)) > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; then \
	    echo "  $$(grep -E 'DONE' $(FORMAL_DIR)/$(1)_$(2).log | tail -1 | sed 's/^.*DONE/DONE/')"; \
	else \
	    grep -E 'ERROR|failed assertion|DONE' $(FORMAL_DIR)/$(1)_$(2).log | tail -3; echo "FAIL formal: $(1) $(2), see $(FORMAL_DIR)/$(1)_$(2).log"; failed=1; \
	fi

formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	$(call formal_task,dispatch_room,prove); \
	$(call formal_task,pending_invariant,prove); \
	$(call formal_task,pending_mutant,prove); \
	formal/input_cone.sh $(FORMAL_DIR)/cone $(FORMAL_PENDING_INPUTS) || failed=1; \
	if [ $$failed = 0 ]; then echo "PASS formal: 3 proofs and the input cone"; else exit 1; fi

# The bad inputs: the dispatch unit without the room term in the head's departure, the port
# channel clearing the valid bit of the slot after the head, the mutant with slot 102 written
# again while valid, and the input cone of the transmit lanes, which holds falling-edge flops. Each task expects its proof to fail, so a pass here means it did.
FORMAL_BAD_DISPATCH := assign head_leave = head_valid & queue_room[head.port] & head_allowed;
FORMAL_BAD_CHANNEL := .clear_slot  (head_slot),
formal-fail:
	@mkdir -p $(FORMAL_DIR)/bad
	@test "$$(grep -c -F '$(FORMAL_BAD_DISPATCH)' rtl/dispatch.sv)" = 1 || { echo "FAIL formal-fail: no single room term in rtl/dispatch.sv"; exit 1; }
	@test "$$(grep -c -F '$(FORMAL_BAD_CHANNEL)' rtl/port_channel.sv)" = 1 || { echo "FAIL formal-fail: no single clear slot in rtl/port_channel.sv"; exit 1; }
	@sed 's/queue_room\[head.port\] & head_allowed;/head_allowed;/' rtl/dispatch.sv > $(FORMAL_DIR)/bad/dispatch.sv
	@sed 's/\.clear_slot  (head_slot),/.clear_slot  (head_slot_next),/' rtl/port_channel.sv > $(FORMAL_DIR)/bad/port_channel.sv
	@! cmp -s rtl/dispatch.sv $(FORMAL_DIR)/bad/dispatch.sv && ! cmp -s rtl/port_channel.sv $(FORMAL_DIR)/bad/port_channel.sv
	@failed=0; \
	$(call formal_task,dispatch_room,bad); \
	$(call formal_task,pending_invariant,bad); \
	$(call formal_task,pending_mutant,no_free_slot); \
	echo "formal: input cone of the transmit lanes' drive, whose falling-edge flops must fail it"; \
	if formal/input_cone.sh $(FORMAL_DIR)/cone_bad u_tx.lane_out > $(FORMAL_DIR)/cone_bad.log 2>&1; then \
	    echo "MISSED formal-fail: the input cone check passed the transmit lanes"; failed=1; \
	elif grep -q '^FAIL input cone: negedge' $(FORMAL_DIR)/cone_bad.log; then grep '^FAIL' $(FORMAL_DIR)/cone_bad.log | head -1 | cut -c1-120; \
	else cat $(FORMAL_DIR)/cone_bad.log; echo "MISSED formal-fail: the input cone check failed without naming the falling-edge flops"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "formal-fail: 4 bad inputs detected"; else exit 1; fi
