# Murphi replay models

MODEL_BUILD := build/model
MODEL_NAMES := replay_messages replay_pipeline
MODEL_TIMEOUT := 300
MODEL_THREADS := 4

# The message model has no clock, so a finished run has no enabled rule.
# Its deadlock check is the liveness property instead.
MODEL_FLAGS_replay_messages := --deadlock-detection off
MODEL_FLAGS_replay_pipeline := --deadlock-detection stuck

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --pack-state off $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; status=$$?; \
	grep -E "error|violated|deadlock|states, " $@.run | tail -n 5; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, trace in $@.run"; exit 1; fi; \
	grep -q "No error found" $@.run || { echo "model: $* gave no verdict"; exit 1; }; \
	mv $@.run $@; \
	echo "model: $* passed"
