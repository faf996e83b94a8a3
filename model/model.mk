# ==============================================================================
# model.mk
# Protocol and pipeline model checks, and the frame service study
# ==============================================================================

MODEL_BUILD_DIR ?= build/model
MODEL_THREADS   ?= 8
MODEL_TIMEOUT   ?= 300
MODEL_NAMES      = mapper_messages context_pipeline
MODEL_LOGS       = $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD_DIR)/$(name).log)

.PHONY: model

model: $(MODEL_LOGS)

# ------------------------------------------------------------------------------
# Verifier from each model
# ------------------------------------------------------------------------------

$(MODEL_BUILD_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD_DIR)/%.verifier: $(MODEL_BUILD_DIR)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A time-out, an error trace, a cover never reached or a log without the
# verifier's closing verdict fails the target.
$(MODEL_BUILD_DIR)/%.log: $(MODEL_BUILD_DIR)/%.verifier
	@echo "model $*: running, limit $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	    tail -60 $@.run; echo "model $*: FAIL (exit $$status)"; exit 1; \
	  fi
	@mv $@.run $@
	@grep -E 'cover|states, [0-9]+ rules fired' $@
	@echo "model $*: PASS"

# ------------------------------------------------------------------------------
# Frame service under the provisioning rule
# ------------------------------------------------------------------------------

# Units held and dropped under the rules at the ports alone: the provision
# run's two inputs outside the pool and pooled, then random lanes and bank
# switches laid by the rule at the full rate of every flow, which must keep
# every flow within eleven units
.PHONY: frame-service

frame-service:
	python3 model/frame_service.py --threads $(MODEL_THREADS)
