# Reference model self-test and the two Murphi models (outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MURPHI_MODELS := commit_replay bank_pipeline

.PHONY: model model-python $(addprefix model-,$(MURPHI_MODELS))

model: model-python $(addprefix model-,$(MURPHI_MODELS))

model-python:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_model.py

# Undefined idle fields keep the state count down; stuck states count as deadlock.
$(MODEL_BUILD)/%: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MODEL_BUILD)/%
	timeout 300 $< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	@grep -q "No error found" $<.log || { tail -40 $<.log; exit 1; }
	@grep -A2 "State Space Explored" $<.log
