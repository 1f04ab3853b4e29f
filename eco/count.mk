# Changed instances of the ECO against the frozen layouts

ECO_BUILD ?= $(BUILD)/eco
COUNT_CHANGED = python3 scripts/count_changed.py --list $(BANNED_CELLS)

count-changed: $(BANNED_CELLS)
	$(COUNT_CHANGED) --frozen $(PARTITION_FROZEN)/6_final.def --eco $(ECO_BUILD)/pb_port/6_final.def
	$(COUNT_CHANGED) --frozen $(TOP_FROZEN)/6_final.def --eco $(ECO_BUILD)/solent_pb/6_final.def

# Bad cases: added buffers and moved cells over the limit, and a banned
# instance left. Each must fail for its own reason, and a change of exactly
# 4% must pass.
CHANGED_CASES = tests/cases/count_changed
CHANGED_LOGS = $(ECO_BUILD)/count_changed_bad
count-changed-bad:
	@mkdir -p $(CHANGED_LOGS)
	python3 scripts/count_changed.py --list $(CHANGED_CASES)/banned_cells.txt --frozen $(CHANGED_CASES)/frozen.def \
		--eco $(CHANGED_CASES)/within_limit.def > $(CHANGED_LOGS)/within_limit.log
	grep "4 of 100 other instances changed, 4.00%" $(CHANGED_LOGS)/within_limit.log
	for case in adds_buffers:"5 added" moves_cells:"5 moved" banned_left:"1 banned instances are left"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		echo "count-changed-bad: $$name"; \
		if python3 scripts/count_changed.py --list $(CHANGED_CASES)/banned_cells.txt --frozen $(CHANGED_CASES)/frozen.def \
			--eco $(CHANGED_CASES)/$$name.def > $(CHANGED_LOGS)/$$name.log 2>&1; then \
			echo "count-changed-bad: $$name passed, but must fail"; exit 1; fi; \
		grep "FAIL" $(CHANGED_LOGS)/$$name.log && grep -q "$$reason" $(CHANGED_LOGS)/$$name.log \
			|| { cat $(CHANGED_LOGS)/$$name.log; exit 1; }; \
	done

# Changed instances of the allocator ECO against the kit-update top, whose
# limit its own settings give with their reason
count-changed-alloc: $(BANNED_CELLS)
	$(COUNT_CHANGED) --frozen $(ECO_BUILD)/solent_pb/6_final.def --eco $(BUILD)/alloc/solent_pb/6_final.def \
		--limit $(ALLOC_CHANGE_LIMIT)

.PHONY: count-changed count-changed-alloc count-changed-bad
