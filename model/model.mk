# Protocol model checks

MODEL_CHECK := sh model/check_model.sh

# One receive link reset, one snoop a line, the rules as settled
MODEL_RESET := RESET_BUDGET=1 SNOOP_BUDGET=1 ROOT_HOLDS_READ=0 SNOOP_COUNT_EXACT=0 RESPONSE_ANY_ORDER=0

# Write-back host, line 1 aliasing line 0, no decode change
MODEL_WRITEBACK := HOST_WRITES_BACK=1 HASH_ALIAS=1 REQUEST_BUDGET=5 CHANGE_BUDGET=0

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# Run the message model and its rule variants
model-messages:
	$(MODEL_CHECK) messages messages pass
	$(MODEL_CHECK) messages messages-no-reserve deadlock CREDIT_RESERVE=0
	$(MODEL_CHECK) messages messages-plan-rule3 "before a write-back" RESPONSE_COUNTS=0
	$(MODEL_CHECK) messages messages-snoop-count deadlock SNOOP_COUNT_EXACT=0
	$(MODEL_CHECK) messages messages-response-fifo deadlock RESPONSE_ANY_ORDER=0
	$(MODEL_CHECK) messages messages-host-in-order deadlock HOST_ANY_ORDER=0
	$(MODEL_CHECK) messages messages-root-returns pass ROOT_HOLDS_READ=0 SNOOP_COUNT_EXACT=0 RESPONSE_ANY_ORDER=0
	$(MODEL_CHECK) messages messages-reset pass $(MODEL_RESET)
	$(MODEL_CHECK) messages messages-reset-no-resend deadlock $(MODEL_RESET) SNOOP_RESEND=0 HOST_DROPS_OLD_SNOOPS=0
	$(MODEL_CHECK) messages messages-reset-old-snoops "root port sees held" $(MODEL_RESET) HOST_DROPS_OLD_SNOOPS=0 DROP_STALE_RESPONSES=1
	$(MODEL_CHECK) messages messages-reset-no-replay deadlock $(MODEL_RESET) HOST_REPLAYS=0
	$(MODEL_CHECK) messages messages-reset-answer-first "before a write-back" $(MODEL_RESET) REPLAY_FIRST=0

# Run the pipeline model and its rule variants
model-pipeline:
	$(MODEL_CHECK) pipeline pipeline pass
	$(MODEL_CHECK) pipeline pipeline-alias pass HASH_ALIAS=1
	$(MODEL_CHECK) pipeline pipeline-no-recheck "ahead of an earlier request" SNOOP_RECHECK=0
	$(MODEL_CHECK) pipeline pipeline-plan-rule3 "before an older write" RESPONSE_COUNTS=0
	$(MODEL_CHECK) pipeline pipeline-same-word "before an older write" SAME_CYCLE_COUNT=0
	$(MODEL_CHECK) pipeline pipeline-no-cross-check "out of order" CROSS_QUEUE_CHECK=0
	$(MODEL_CHECK) pipeline pipeline-root-holds "traffic drains" ROOT_HOLDS_READ=1
	$(MODEL_CHECK) pipeline pipeline-writeback pass $(MODEL_WRITEBACK)
	$(MODEL_CHECK) pipeline pipeline-hashed-rule3 "traffic drains" $(MODEL_WRITEBACK) RULE3_HASH=1
