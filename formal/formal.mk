# Property proofs
#
# make formal proves that the pending-tag gate of mutant 16 cannot be observed in functional mode,
# in three steps: the dispatch unit allocates only into a queue with room, a port channel then
# writes a tag only into a slot whose valid bit is 0, and with that the gate's inverted clock leaves
# both compares unchanged at every instant. A cone check confirms the last proof's premise that the
# pending unit's inputs come from rising-edge flops.
#
# For mutant 8 (bit 0 held at 0 in one step of the response staging choice) it proves what the
# mutant leaves unchanged: a port channel keeps asking until its head response is staged and sends
# the header staged at the grant, and the ordering unit, as written and with the mutant's choice,
# grants only a port that asks, with that port's own head entry, and every port that asks by the
# fourth cycle, a bound that both reach. The mutant is seen at the ports as a response that issues
# a cycle later, which the interface leaves free, so the mutant stays a survivor. make formal-fail
# runs each proof on a bad input, where it must fail.

.PHONY: formal formal-fail

FORMAL_DIR ?= build/formal
FORMAL_PENDING_INPUTS := $(addprefix u_port0.u_pending.,write_valid write_slot write_hash clear_valid clear_slot key_a key_b rst)
FORMAL_PROOFS := dispatch_room pending_invariant pending_mutant stage_grant stage_hold
FORMAL_FILES := $(wildcard formal/*.sv formal/*.v formal/*.sby)

# The proof files of mutant 8 find the copies made here through this variable
export FORMAL_BUILD := $(abspath $(FORMAL_DIR))

# Mutant 8's choice replaces the round robin of the staging choice in a copy of the ordering unit
FORMAL_STAGE_CHOICE := assign stage_port = round_robin(response_stage_need, stage_pointer);
formal_mutant8 = test "$$(grep -c -F '$(FORMAL_STAGE_CHOICE)' rtl/ordering.sv)" = 1 || { echo "FAIL formal: no single staging choice in rtl/ordering.sv"; exit 1; }; \
	mkdir -p $(FORMAL_DIR)/mutant8; \
	sed 's/= round_robin(response_stage_need, stage_pointer);/= stage_choice::round_robin_mutant(response_stage_need, stage_pointer);/' rtl/ordering.sv > $(FORMAL_DIR)/mutant8/ordering.sv; \
	! cmp -s rtl/ordering.sv $(FORMAL_DIR)/mutant8/ordering.sv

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
	@$(formal_mutant8)
	@failed=0; \
	$(call formal_task,dispatch_room,prove); \
	$(call formal_task,pending_invariant,prove); \
	$(call formal_task,pending_mutant,prove); \
	formal/input_cone.sh $(FORMAL_DIR)/cone $(FORMAL_PENDING_INPUTS) || failed=1; \
	$(call formal_task,stage_hold,prove); \
	$(call formal_task,stage_grant,prove); \
	$(call formal_task,stage_grant,mutant); \
	$(call formal_task,stage_grant,reach); \
	$(call formal_task,stage_grant,reach_mutant); \
	if [ $$failed = 0 ]; then echo "PASS formal: 6 proofs, 2 covers and the input cone"; else exit 1; fi

# The bad inputs: the dispatch unit without the room term in the head's departure, the port
# channel clearing the valid bit of the slot after the head, the mutant with slot 102 written
# again while valid, and the input cone of the transmit lanes, which holds falling-edge flops. Each task expects its proof to fail, so a pass here means it did.
# For mutant 8: a port channel that marks its head response staged without a grant, mutant 8
# asked to grant in every cycle in which a port asks, and a staging choice with bit 0 held at 0
# in every step, which never grants ports 1 and 3.
FORMAL_BAD_DISPATCH := assign head_leave = head_valid & queue_room[head.port] & head_allowed;
FORMAL_BAD_CHANNEL := .clear_slot  (head_slot),
FORMAL_BAD_STAGED := response_fresh <= ~response_issue & (response_fresh | response_stage_grant);
formal-fail:
	@mkdir -p $(FORMAL_DIR)/bad
	@test "$$(grep -c -F '$(FORMAL_BAD_DISPATCH)' rtl/dispatch.sv)" = 1 || { echo "FAIL formal-fail: no single room term in rtl/dispatch.sv"; exit 1; }
	@test "$$(grep -c -F '$(FORMAL_BAD_CHANNEL)' rtl/port_channel.sv)" = 1 || { echo "FAIL formal-fail: no single clear slot in rtl/port_channel.sv"; exit 1; }
	@sed 's/queue_room\[head.port\] & head_allowed;/head_allowed;/' rtl/dispatch.sv > $(FORMAL_DIR)/bad/dispatch.sv
	@sed 's/\.clear_slot  (head_slot),/.clear_slot  (head_slot_next),/' rtl/port_channel.sv > $(FORMAL_DIR)/bad/port_channel.sv
	@! cmp -s rtl/dispatch.sv $(FORMAL_DIR)/bad/dispatch.sv && ! cmp -s rtl/port_channel.sv $(FORMAL_DIR)/bad/port_channel.sv
	@test "$$(grep -c -F '$(FORMAL_BAD_STAGED)' rtl/port_channel.sv)" = 1 || { echo "FAIL formal-fail: no single staged flag in rtl/port_channel.sv"; exit 1; }
	@sed 's/response_fresh <= ~response_issue & (response_fresh | response_stage_grant);/response_fresh <= ~response_issue \& (response_fresh | response_stage_need);/' rtl/port_channel.sv > $(FORMAL_DIR)/bad/port_channel_stage.sv
	@test "$$(diff rtl/port_channel.sv $(FORMAL_DIR)/bad/port_channel_stage.sv | grep -c '^>')" = 1 || { echo "FAIL formal-fail: the staged flag's bad input changes other than one line"; exit 1; }
	@$(formal_mutant8)
	@sed 's/= round_robin(response_stage_need, stage_pointer);/= round_robin(response_stage_need, stage_pointer) \& 2'"'"'b10;/' rtl/ordering.sv > $(FORMAL_DIR)/bad/ordering.sv
	@! cmp -s rtl/ordering.sv $(FORMAL_DIR)/bad/ordering.sv
	@failed=0; \
	$(call formal_task,dispatch_room,bad); \
	$(call formal_task,pending_invariant,bad); \
	$(call formal_task,pending_mutant,no_free_slot); \
	$(call formal_task,stage_hold,bad); \
	$(call formal_task,stage_grant,mutant_idle); \
	$(call formal_task,stage_grant,starve); \
	echo "formal: input cone of the transmit lanes' drive, whose falling-edge flops must fail it"; \
	if formal/input_cone.sh $(FORMAL_DIR)/cone_bad u_tx.lane_out > $(FORMAL_DIR)/cone_bad.log 2>&1; then \
	    echo "MISSED formal-fail: the input cone check passed the transmit lanes"; failed=1; \
	elif grep -q '^FAIL input cone: negedge' $(FORMAL_DIR)/cone_bad.log; then grep '^FAIL' $(FORMAL_DIR)/cone_bad.log | head -1 | cut -c1-120; \
	else cat $(FORMAL_DIR)/cone_bad.log; echo "MISSED formal-fail: the input cone check failed without naming the falling-edge flops"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "formal-fail: 7 bad inputs detected"; else exit 1; fi
