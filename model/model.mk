# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUNS := itc_message itc_pipeline itc_pipeline_wide

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))
	@echo "model: all runs passed"

# The wide run has four egress slots, so three lookups can be in stages A, R
# and C at once. It starts MAPTI and MOVI of key 0 only to stay within the time
# limit. Keys 0 and 1 are alike, so this drops only sequences of commands on
# both keys, which the narrow run has.
$(MODEL_BUILD)/itc_pipeline_wide.m: $(MODEL_DIR)/itc_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EGRESS_SLOTS: 3;/  EGRESS_SLOTS: 4;/' -e 's/^  COMMANDS: 5;/  COMMANDS: 3;/' $< > $@
	grep -q '^  EGRESS_SLOTS: 4;' $@
	grep -q '^  COMMANDS: 3;' $@

$(MODEL_BUILD)/itc_message.m $(MODEL_BUILD)/itc_pipeline.m: $(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# The message model stops traffic and then reports a stuck state. The
# pipeline model has a clock rule that is always enabled, so it reports a
# state in which every rule leaves the state unchanged.
MODEL_DEADLOCK_itc_message := stuck
MODEL_DEADLOCK_itc_pipeline := stuttering
MODEL_DEADLOCK_itc_pipeline_wide := stuttering

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model into a temporary log and keep it only on a pass
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@rm -f $@ $@.run
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.run 2>&1; rc=$$?; \
	echo "model: $* exit $$rc after $$(( $$(date +%s) - start )) s"; \
	grep -A2 'error trace for' $@.run | tail -1; \
	grep -E 'No error found|error\(s\) found|states,' $@.run; \
	if [ $$rc -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "model: $* FAILED, trace in $@.run"; exit 1; fi; \
	mv $@.run $@
