# Protocol models

MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := slice_messages bank_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -pthread -o $@ $<

# Run the checker and keep its log only when it ends with no error.
# A time-out, a crash or a counterexample fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $@.tmp || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  grep -A3 "error trace for the error" $@.tmp | sed -n 3p; \
	  echo "model: $* FAILED (exit $$status), log in $@.tmp"; \
	  exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "model: $* passed"
