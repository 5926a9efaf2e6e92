MODEL_BUILD = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
MODELS = messages bank_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# the messages model has terminal states after a reset, so deadlock is
# checked by its liveness property instead of by the checker
model-messages: RUMUR_FLAGS = --deadlock-detection off
model-bank_pipeline: RUMUR_FLAGS =

$(addprefix model-,$(MODELS)): model-%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A 3 'State Space Explored' $(MODEL_BUILD)/$*.log
