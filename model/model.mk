# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_NAMES := fabric pipeline reserve reserve_grid

.PHONY: model $(MODEL_NAMES:%=model-%) model-reserve-bad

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

# Derive the 2 x 2 reservation model, where reservations also meet on links
$(MODEL_BUILD)/reserve_grid.m: $(MODEL_DIR)/reserve.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LINKS: 4;/  LINKS: 2;/' -e 's/^  PORTS: 1;/  PORTS: 2;/' \
	    -e 's/^  LENGTH_CHOICES: 3;/  LENGTH_CHOICES: 9;/' $< > $@
	@grep -q '^  LINKS: 2;' $@ && grep -q '^  PORTS: 2;' $@ && grep -q '^  LENGTH_CHOICES: 9;' $@ \
	  || { echo "model: reserve_grid was not derived from $<"; rm -f $@; exit 1; }

$(MODEL_BUILD)/reserve_grid.c: $(MODEL_BUILD)/reserve_grid.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed, so reserve_grid cannot be checked"; exit 1; }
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

# The reservation model with a pointer that passes an urgent VOQ it cannot
# reserve. It must break the wait bound, so this target fails unless the
# verifier reports exactly that invariant.
MODEL_BAD_BUILD := build/model_bad
RESERVE_BOUND := every VOQ that holds a cell is granted within the bound

model-reserve-bad: $(MODEL_DIR)/reserve.m
	@mkdir -p $(MODEL_BAD_BUILD)
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed, so reserve_skip cannot be checked"; exit 1; }
	sed -e 's/^  POINTER_STOPS: true;/  POINTER_STOPS: false;/' $< > $(MODEL_BAD_BUILD)/reserve_skip.m
	@grep -q '^  POINTER_STOPS: false;' $(MODEL_BAD_BUILD)/reserve_skip.m \
	  || { echo "model: reserve_skip was not derived from $<"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BAD_BUILD)/reserve_skip.c $(MODEL_BAD_BUILD)/reserve_skip.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BAD_BUILD)/reserve_skip.verifier $(MODEL_BAD_BUILD)/reserve_skip.c
	@echo "model: checking reserve_skip, log in $(MODEL_BAD_BUILD)/reserve_skip.log"
	@start=$$(date +%s); \
	./$(MODEL_BAD_BUILD)/reserve_skip.verifier > $(MODEL_BAD_BUILD)/reserve_skip.log 2>&1; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(MODEL_BAD_BUILD)/reserve_skip.log | tail -n 1; \
	echo "model: reserve_skip took $$((end - start)) s, trace of $$(grep -c '^Rule ' $(MODEL_BAD_BUILD)/reserve_skip.log) cycles"; \
	if grep -q 'invariant "$(RESERVE_BOUND)" failed' $(MODEL_BAD_BUILD)/reserve_skip.log; then \
	  echo "model: reserve_skip broke the wait bound as expected"; \
	else \
	  echo "model: reserve_skip did not break the wait bound, FAILED"; \
	  exit 1; \
	fi
