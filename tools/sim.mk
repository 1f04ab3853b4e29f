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
# The verdict is the last BENCH line, since poppy may print a warning after it.
sim: $(SIM_SOURCES)
	set -o pipefail; $(sim_command) +test=$(TEST) $(if $(sim_seed),+seed=$(sim_seed)) \
	  +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST).log
	grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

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

# Last verdict line of a run's log. The simulator may print a warning
# after the verdict, so the log's last line is not used.
sim_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1

# Bad cases of the bench: a copy of the RTL and the bench with each patch of
# a list, on which one run must fail. Arguments: patches, run, folder.
define sim_patch_bad
@for patch_file in $(1); do \
  case_dir=$(3)/$$(basename $$patch_file .patch); \
  echo "bad case $$patch_file in $$case_dir"; \
  rm -rf $$case_dir; mkdir -p $$case_dir/src; \
  cp -a rtl tb $$case_dir/src/; \
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $$case_dir/src \
    < $$patch_file || exit 1; \
  $(call case_source_list,$$case_dir/src) > $$case_dir/sources.f; \
  timeout $(SIM_TIMEOUT) $(POPPY) sim -f $$case_dir/sources.f --top solent_pb_tb --timescale 1ns/1ps \
    --threads $(SIM_THREADS) --cache $$case_dir/cache +test=$(2) +period_ns=$(SIM_PERIOD_NS) \
    > $$case_dir/$(2).log 2>&1; \
  grep -m 3 '^ERROR' $$case_dir/$(2).log; \
  [ "$$($(call sim_verdict,$$case_dir/$(2).log))" = 'BENCH FAIL' ] || \
    { echo "$$patch_file: the bench did not fail" >&2; exit 1; }; \
  echo "$(2): the bad case $$patch_file failed as expected"; \
done
endef

case_source_list = { sed "s|^|$(1)/|" $(1)/rtl/top/files.f $(1)/rtl/port/files.f; \
	printf "%s\n" $(SIM_MODELS); sed "s|^|$(1)/|" $(1)/tb/files.f; }

# Allocator: a mask without the port's reservation, a pointer that never stops
RESERVE_BAD_PATCHES ?= $(wildcard tests/cases/alloc/*.patch)
sim-reserve-bad:
	$(call sim_patch_bad,$(RESERVE_BAD_PATCHES),voq_tokens,$(SIM_DIR)/reserve_bad)

# Scheduler: a waiting set that leaves out the wrong queue in a pick cycle
SCHED_BAD_PATCHES ?= $(wildcard tests/cases/sched/*.patch)
sim-sched-bad:
	$(call sim_patch_bad,$(SCHED_BAD_PATCHES),mac_throttle,$(SIM_DIR)/sched_bad)

# Bad case of the fabric rule: a 513-cell packet in voq_tokens, which the
# fabric monitor must reject
sim-long-packet-bad: $(SIM_SOURCES)
	$(sim_command) tests/cases/alloc/long_packet.sv --top alloc_long_packet \
	  +test=voq_tokens +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/long_packet_bad.log 2>&1 || true
	grep -m 1 'announced a packet of more than 512 cells' $(SIM_DIR)/long_packet_bad.log
	[ "$$($(call sim_verdict,$(SIM_DIR)/long_packet_bad.log))" = 'BENCH FAIL' ]
	@echo "voq_tokens: the 513-cell bad case failed as expected"

.PHONY: sim sims sim-reserve-bad sim-sched-bad sim-long-packet-bad
