MODEL_BUILD = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
MODELS = messages bank_pipeline
MODEL_CASES = model_read_wait_short model_stale_kept

.PHONY: model model-bad model-detour model-detour-unmended model-detour-bad $(addprefix model-,$(MODELS)) $(addprefix model-bad-,$(MODEL_CASES))

model: $(addprefix model-,$(MODELS))

# the messages model has terminal states after a reset, so deadlock is
# checked by its liveness property instead of by the checker
model-messages: RUMUR_FLAGS = --deadlock-detection off
model-bank_pipeline: RUMUR_FLAGS =

$(addprefix model-,$(MODELS)): model-%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O3 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A 3 'State Space Explored' $(MODEL_BUILD)/$*.log

# The detour model with the walker's passed-over flag: the verifier must reach port 0's wait limit of 19 grants
# (its cover) and never pass it (its assertion), over the whole state space.
DETOUR_MODEL ?= model/bank_detour.m
DETOUR_BUILD ?= $(MODEL_BUILD)

model-detour: $(DETOUR_MODEL)
	mkdir -p $(DETOUR_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(DETOUR_BUILD)/bank_detour.c $<
	cc -std=c11 -O3 -mcx16 -o $(DETOUR_BUILD)/bank_detour $(DETOUR_BUILD)/bank_detour.c -lpthread
	timeout $(MODEL_TIMEOUT) $(DETOUR_BUILD)/bank_detour > $(DETOUR_BUILD)/bank_detour.log 2>&1 \
	    || { tail -n 40 $(DETOUR_BUILD)/bank_detour.log; exit 1; }
	grep -A 3 'State Space Explored' $(DETOUR_BUILD)/bank_detour.log

# Without the flag no wait limit holds, so the copy passes when the verifier stops on the limit of 16 grants and
# its trace comes back to a state with more grants. One thread keeps the order of search, and so the trace, the
# same in every run.
DETOUR_UNMENDED = $(MODEL_BUILD)/model_detour_unmended
DETOUR_THREADS = 1

model-detour-unmended: tests/cases/model_detour_unmended/change.sed model/trace_loop.py
	mkdir -p $(DETOUR_UNMENDED)
	sed -f $< model/bank_detour.m > $(DETOUR_UNMENDED)/bank_detour.m
	! cmp -s model/bank_detour.m $(DETOUR_UNMENDED)/bank_detour.m
	rumur --threads $(DETOUR_THREADS) --output $(DETOUR_UNMENDED)/bank_detour.c $(DETOUR_UNMENDED)/bank_detour.m
	cc -std=c11 -O3 -mcx16 -o $(DETOUR_UNMENDED)/bank_detour $(DETOUR_UNMENDED)/bank_detour.c -lpthread
	timeout $(MODEL_TIMEOUT) $(DETOUR_UNMENDED)/bank_detour > $(DETOUR_UNMENDED)/bank_detour.log 2>&1; \
	    test $$? = 1 || { tail -n 40 $(DETOUR_UNMENDED)/bank_detour.log; exit 1; }
	grep -m 1 'a requester is passed over too often' $(DETOUR_UNMENDED)/bank_detour.log
	grep -A 3 'State Space Explored' $(DETOUR_UNMENDED)/bank_detour.log
	python3 model/trace_loop.py $(DETOUR_UNMENDED)/bank_detour.log

# without the detour the limit is never reached, and model-detour must stop
DETOUR_BAD = $(MODEL_BUILD)/model_detour_none

model-detour-bad: tests/cases/model_detour_none/change.sed
	mkdir -p $(DETOUR_BAD)
	sed -f $< model/bank_detour.m > $(DETOUR_BAD)/bank_detour.m
	! cmp -s model/bank_detour.m $(DETOUR_BAD)/bank_detour.m
	! $(MAKE) --no-print-directory model-detour DETOUR_MODEL=$(DETOUR_BAD)/bank_detour.m DETOUR_BUILD=$(DETOUR_BAD) \
	    > $(DETOUR_BAD)/make.log 2>&1
	grep -m 1 'cover "port 0 waits its limit" not hit' $(DETOUR_BAD)/bank_detour.log

# bad cases: each edits one model, which must then stop on the error named
model-bad: $(addprefix model-bad-,$(MODEL_CASES))

model-bad-model_read_wait_short: CASE_MODEL = bank_pipeline
model-bad-model_read_wait_short: CASE_ERROR = a requester is passed over too often
model-bad-model_read_wait_short: RUMUR_FLAGS =
model-bad-model_stale_kept: CASE_MODEL = messages
model-bad-model_stale_kept: CASE_ERROR = of an earlier picture
model-bad-model_stale_kept: RUMUR_FLAGS = --deadlock-detection off

$(addprefix model-bad-,$(MODEL_CASES)): model-bad-%: tests/cases/%/change.sed
	mkdir -p $(MODEL_BUILD)/$*
	sed -f $< model/$(CASE_MODEL).m > $(MODEL_BUILD)/$*/$(CASE_MODEL).m
	! cmp -s model/$(CASE_MODEL).m $(MODEL_BUILD)/$*/$(CASE_MODEL).m
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*/$(CASE_MODEL).c $(MODEL_BUILD)/$*/$(CASE_MODEL).m
	cc -std=c11 -O3 -mcx16 -o $(MODEL_BUILD)/$*/$(CASE_MODEL) $(MODEL_BUILD)/$*/$(CASE_MODEL).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*/$(CASE_MODEL) > $(MODEL_BUILD)/$*/$(CASE_MODEL).log 2>&1; \
	    test $$? = 1 || { tail -n 40 $(MODEL_BUILD)/$*/$(CASE_MODEL).log; exit 1; }
	grep -m 1 '$(CASE_ERROR)' $(MODEL_BUILD)/$*/$(CASE_MODEL).log
