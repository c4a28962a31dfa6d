# ----------------------------------------------------------------------
# model.mk
# Murphi protocol models, run outside CI
# ----------------------------------------------------------------------

.PHONY: model

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS        := solve_protocol bank_pipeline

# The verifier exits non-zero on any error, deadlock or unproved liveness
# property. A run cut off by the time limit fails too, because an
# undecided model is not a pass.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { tail -n 40 $@.part; echo "model $*: failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 40 $@.part; echo "model $*: no verdict"; exit 1; }
	@mv $@.part $@
	@grep -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/model $*: /'
