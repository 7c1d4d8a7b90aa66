# =============================================================================
# model.mk : Murphi models of the ordering and replay rules
# =============================================================================

MODEL_DIR     := build/model
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_NAMES   := srl_messages srl_pipeline

# Amendments that the models proposed and the specification adopted
MODEL_AMEND_srl_messages := REFUSE_TAKE_IN_REWIND REFUSE_COMMIT_IN_REWIND
MODEL_AMEND_srl_pipeline := DROP_UNTIL_VISIBLE RECORD_PAST_DRAIN HIGH_AT_REQUEST

.PHONY: model model-plan model-deps
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# The specification's rules: the plan's with the amendments switched on
model: model-deps
	$(MAKE) --no-print-directory $(MODEL_NAMES:%=model-run-%_amended)

model-deps:
	bash scripts/install_deps.sh --model

# The plan's rules as first written, which fail with the counterexamples
model-plan: model-deps
	$(MAKE) --no-print-directory $(MODEL_NAMES:%=model-run-%)

# Rules as written
$(MODEL_DIR)/%.m: model/%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# Rules with the proposed amendments switched on
$(MODEL_DIR)/%_amended.m: model/%.m
	mkdir -p $(MODEL_DIR)
	sed $(foreach flag,$(MODEL_AMEND_$*),-e 's/^\(  $(flag) *: \)false;/\1true;/') $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error trace fails the target.
model-run-%: $(MODEL_DIR)/%.bin
	@status=0; \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -q "No error found" $(MODEL_DIR)/$*.log || status=1; \
	tail -n 3 $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ]; then \
		echo "model $*: FAIL (exit $$status, trace in $(MODEL_DIR)/$*.log)"; \
		exit 1; \
	fi; \
	echo "model $*: PASS"
