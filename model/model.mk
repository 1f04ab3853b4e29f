# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_NAMES := fabric pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# Keep the generated verifiers between runs
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Generate the verifier's C from each model
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed, so $* cannot be checked"; exit 1; }
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -pthread -o $@ $<

# Run a verifier and fail unless it reports no error
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*, log in $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); \
	./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -n 1; \
	echo "model: $* took $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,/^Rule/p' $(MODEL_BUILD)/$*.log | head -n 4; \
	  echo "model: $* FAILED"; \
	  exit 1; \
	fi; \
	echo "model: $* passed"
