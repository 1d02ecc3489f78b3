# Murphi models of the page protocol, run outside CI

MODELS       = page_ownership alloc_pipeline
MODEL_BUILD  = $(BUILD)/model
MODEL_LIMIT ?= 300

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run past the limit fails as a timeout, to keep each model within five minutes
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_LIMIT) $< > $@.tmp 2>&1 || (grep -v 'states explored' $@.tmp | tail -40; exit 1)
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	@grep -A2 'State Space Explored' $@ | tail -1
