# Protocol and pipeline models, run outside CI with `make -C model model`

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
PYTHON ?= python3

RUN = $(PYTHON) run_murphi.py --build $(BUILD) --threads $(THREADS) --time-limit $(TIME_LIMIT)
MESSAGES = $(RUN) --source murphi/qm_messages.m
PIPELINE = $(RUN) --source murphi/qm_pipeline.m
BRIDGE = CHECK_BANK=false CHECK_BRIDGE=true
TWO_QUEUES = NUM_QUEUES=2 DEEP_CAP=2 PAGES_PER_BANK=2 SLOW_GRANTS=false

.PHONY: model messages pipeline reference

model: messages pipeline reference

# Every run must give its expected verdict, and a failing run must fail on the named check.
messages:
	$(MESSAGES) --name messages_bank --expect pass
	$(MESSAGES) --name messages_bank_r2_drop --expect fail --error deadlock EMPTY_BITMAP=1
	$(MESSAGES) --name messages_bank_r2_in_use --expect fail --error "exactly one holder" EMPTY_BITMAP=2
	$(MESSAGES) --name messages_bank_oldest_wins --expect fail --error "another entry" YOUNGEST_WINS=false
	$(MESSAGES) --name messages_bridge --expect pass $(BRIDGE)
	$(MESSAGES) --name messages_bridge_r4_no_wait --expect fail $(BRIDGE) RESET_WAIT=1
	$(MESSAGES) --name messages_bridge_r4_short_reset --expect fail $(BRIDGE) RESET_WAIT=2
	$(MESSAGES) --name messages_bridge_stretch --expect fail --error "after its answer" $(BRIDGE) STRETCH_MODE=1
	$(MESSAGES) --name messages_bridge_load_early --expect fail --error "served twice" $(BRIDGE) LOAD_IN_ADDRESS_PHASE=true
	$(MESSAGES) --name messages_bridge_5_3 --expect fail --error "another transfer" $(BRIDGE) CAPTURE_IN_RESET=false
	$(MESSAGES) --name messages_bridge_no_settle --expect fail --error "no longer drove" $(BRIDGE) SETTLE_CYCLES=0
	$(MESSAGES) --name messages_bridge_short_settle --expect fail --error "no longer drove" $(BRIDGE) SETTLE_CYCLES=1
	$(MESSAGES) --name messages_bridge_no_reset_seen --expect fail --error "hold saw the core-reset flag" $(BRIDGE) KEEP_RESET_SEEN=false

pipeline:
	$(PIPELINE) --name pipeline_one --expect pass
	$(PIPELINE) --name pipeline_one_r3 --expect fail --error "next page was valid" HEAD_RELOAD=false
	$(PIPELINE) --name pipeline_one_r5 --expect fail --error "empty entry" ROW_WITH_MATE=false
	$(PIPELINE) --name pipeline_one_r2_drop --expect fail --error deadlock EMPTY_BITMAP=1
	$(PIPELINE) --name pipeline_one_r2_in_use --expect fail --error "exactly one holder" EMPTY_BITMAP=2
	$(PIPELINE) --name pipeline_two --expect pass $(TWO_QUEUES)
	$(PIPELINE) --name pipeline_two_5_1 --expect fail --error overflow $(TWO_QUEUES) PENDING_BITS=false
	$(PIPELINE) --name pipeline_two_r2_drop --expect fail --error deadlock $(TWO_QUEUES) EMPTY_BITMAP=1

reference:
	$(PYTHON) qm_model.py --selftest
	$(PYTHON) qm_model.py --throughput
