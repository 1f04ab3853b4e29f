# Testbench runs in the simulator

POPPY ?= poppy
SIM_DIR ?= build/sim
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.0
SIM_TIMEOUT ?= 900

TEST ?= workload
SEED ?=

SIM_TESTS := workload voq_tokens framing link_errors gating core_reset reg_reset admission \
             mac_throttle marking registers random
SIM_SEED_random := 7

SIM_SOURCES := $(SIM_DIR)/sources.f
SIM_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv \
              tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

# Source list: RTL, the simulation models of the macros and clock gate, then the bench
$(SIM_SOURCES): rtl/top/files.f rtl/port/files.f tb/files.f
	mkdir -p $(SIM_DIR)
	printf '%s\n' '-f rtl/top/files.f' '-f rtl/port/files.f' $(SIM_MODELS) '-f tb/files.f' > $@

sim_seed = $(if $(SEED),$(SEED),$(SIM_SEED_$(TEST)))
sim_command = timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SIM_SOURCES) --top solent_pb_tb --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# One run: make sim TEST=name [SEED=n]
sim: $(SIM_SOURCES)
	set -o pipefail; $(sim_command) +test=$(TEST) $(if $(sim_seed),+seed=$(sim_seed)) \
	  +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST).log
	tail -n 1 $(SIM_DIR)/$(TEST).log | grep -qx 'BENCH PASS'

# All twelve runs, with a summary line each
sims: $(SIM_SOURCES)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  echo "run $$test"; \
	  seed=; [ $$test = random ] && seed=+seed=$(SIM_SEED_random); \
	  $(sim_command) +test=$$test $$seed +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$test.log | tail -n 1); \
	  echo "$$test: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(SIM_TESTS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad case: equal blockers out of phase starve the target in the starvation
# phase of voq_tokens, and the run must fail
sim-starve-bad: $(SIM_SOURCES)
	$(sim_command) tests/cases/voq_starve/equal_blockers.sv --top voq_starve_equal_blockers \
	  +test=voq_tokens +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/voq_starve_bad.log 2>&1 || true
	grep -q 'VOQ 0,0 got no grant' $(SIM_DIR)/voq_starve_bad.log
	tail -n 1 $(SIM_DIR)/voq_starve_bad.log | grep -qx 'BENCH FAIL'
	@echo "voq_tokens: the starvation bad case failed as expected"

.PHONY: sim sims sim-starve-bad
