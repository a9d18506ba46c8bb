# Murphi models of the link protocol, run outside CI

MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300

# Each check is a model with some constants changed. A check named with
# -safety drops the liveness property, whose proof takes most of the time.
# A check with a MODEL_FAIL_ message runs a rule that is known to be wrong and
# passes only when the model stops on that assertion.
MODEL_CHECKS := data-safety session-safety trigger-progress block-progress pipeline-safety pipeline-progress old-receive-safety rewind-all-safety \
    old-offer-safety
MODEL_SET_data-safety := HANDSHAKE=false RESTARTS=false LANE_LOSS=false PROGRESS=false
MODEL_SET_session-safety := TRIGGER_TRAFFIC=false CORRUPTION=false PROGRESS=false
MODEL_SET_trigger-progress := BLOCK_TRAFFIC=false RESTARTS=false LANE_LOSS=false
MODEL_SET_block-progress := TRIGGER_TRAFFIC=false RESTARTS=false LANE_LOSS=false UP_AT_START=true
MODEL_SET_pipeline-safety := DATA_MOD=4
MODEL_SET_pipeline-progress := DATA_MOD=1 TRIGGER_TIMING=false SEQ_MOD=3 LAST_EVENT=1
MODEL_SET_old-receive-safety := DROP_EVERY_CHANNEL=true HANDSHAKE=false RESTARTS=false LANE_LOSS=false PROGRESS=false
MODEL_FAIL_old-receive-safety := in-sequence packet discarded
MODEL_SET_rewind-all-safety := REWIND_EVERY_CHANNEL=true HANDSHAKE=false RESTARTS=false LANE_LOSS=false PROGRESS=false
MODEL_FAIL_rewind-all-safety := RTR sends again a packet taken on a channel without a gap
MODEL_SET_old-offer-safety := DATA_MOD=4 ACK_CLEARS_OFFER=true
MODEL_FAIL_old-offer-safety := shown packet withdrawn before its take

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for check in $(MODEL_CHECKS); do \
	    failure=""; \
	    case $$check in \
	        data-safety) source=model/link_message.m; settings="$(MODEL_SET_data-safety)" ;; \
	        session-safety) source=model/link_message.m; settings="$(MODEL_SET_session-safety)" ;; \
	        trigger-progress) source=model/link_message.m; settings="$(MODEL_SET_trigger-progress)" ;; \
	        block-progress) source=model/link_message.m; settings="$(MODEL_SET_block-progress)" ;; \
	        pipeline-safety) source=model/link_pipeline.m; settings="$(MODEL_SET_pipeline-safety)" ;; \
	        pipeline-progress) source=model/link_pipeline.m; settings="$(MODEL_SET_pipeline-progress)" ;; \
	        old-receive-safety) source=model/link_message.m; settings="$(MODEL_SET_old-receive-safety)"; failure="$(MODEL_FAIL_old-receive-safety)" ;; \
	        rewind-all-safety) source=model/link_message.m; settings="$(MODEL_SET_rewind-all-safety)"; failure="$(MODEL_FAIL_rewind-all-safety)" ;; \
	        old-offer-safety) source=model/link_pipeline.m; settings="$(MODEL_SET_old-offer-safety)"; failure="$(MODEL_FAIL_old-offer-safety)" ;; \
	        *) echo "model: unknown check $$check"; exit 1 ;; \
	    esac; \
	    echo "model: $$check from $$source $$settings"; \
	    : > $(MODEL_BUILD)/$$check.sed; \
	    for setting in $$settings; do \
	        echo "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/" >> $(MODEL_BUILD)/$$check.sed; \
	    done; \
	    case $$check in *-safety) echo '/^liveness/,$$d' >> $(MODEL_BUILD)/$$check.sed ;; esac; \
	    sed -f $(MODEL_BUILD)/$$check.sed $$source > $(MODEL_BUILD)/$$check.m; \
	    for setting in $$settings; do \
	        grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_BUILD)/$$check.m || \
	            { echo "model: $$check: constant $${setting%%=*} not found"; exit 1; }; \
	    done; \
	    $(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$check.c $(MODEL_BUILD)/$$check.m; \
	    $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$check $(MODEL_BUILD)/$$check.c -lpthread; \
	    start=$$(date +%s); \
	    status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$check > $(MODEL_BUILD)/$$check.log 2>&1 || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -A3 '^State Space Explored' $(MODEL_BUILD)/$$check.log | grep 'states' | sed "s/^[[:space:]]*/model: $$check: /" || true; \
	    if [ $$status -eq 124 ]; then echo "model: $$check: did not finish in $(MODEL_LIMIT) s"; exit 1; fi; \
	    if [ -n "$$failure" ]; then \
	        if grep -q "Assertion failed: .*: $$failure\$$" $(MODEL_BUILD)/$$check.log && grep -q '^	1 error(s) found' $(MODEL_BUILD)/$$check.log; then \
	            grep -c '^Rule ' $(MODEL_BUILD)/$$check.log | sed "s/^/model: $$check: stopped on '$$failure' after /; s/$$/ steps/"; \
	            echo "model: $$check: failed as required in $$seconds s"; continue; \
	        fi; \
	        tail -20 $(MODEL_BUILD)/$$check.log; \
	        echo "model: $$check: FAILED, the wrong rule was not caught with '$$failure'"; exit 1; \
	    fi; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$check.log; then \
	        grep -v 'states explored\|liveness constraints' $(MODEL_BUILD)/$$check.log | tail -40; \
	        echo "model: $$check: FAILED after $$seconds s"; exit 1; \
	    fi; \
	    echo "model: $$check: passed in $$seconds s"; \
	done
	@echo "model: all checks passed"
