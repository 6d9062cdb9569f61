# ==========================================================================
# model.mk -- Murphi protocol models, run outside CI
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := $(BUILD)/model
MODELS        := rrs_msg rrs_bank
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))
	@echo "MODEL PASS"

# The verifier takes no options, so its thread count is fixed here
$(addprefix $(MODEL_OUT)/,$(MODELS)): $(MODEL_OUT)/%: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# A run that passes five minutes fails, because the model must then be cut down
$(addprefix model-,$(MODELS)): model-%: $(MODEL_OUT)/%
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || { tail -n 40 $<.log; echo "MODEL FAIL $*"; exit 1; }
	@grep -E 'states, .* rules fired' $<.log
	@echo "MODEL PASS $*"
