# Updated kit for the ECO

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build
UPDATED_KIT_DIR ?= $(BUILD)/kit
UPDATED_KIT_THREADS ?= 4
UPDATED_KIT_VT_FLAVOURS ?= RVT LVT SLVT
UPDATED_KIT_CORNERS = SS TT FF
BANNED_CELLS = $(UPDATED_KIT_DIR)/banned_cells.txt

# Kit files that the flow and sign-off read, as in the flow's library lists
updated_kit_sources = $(foreach vt,$(UPDATED_KIT_VT_FLAVOURS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
UPDATED_KIT_SOURCES = $(foreach corner,$(UPDATED_KIT_CORNERS),$(call updated_kit_sources,$(corner)))
UPDATED_LAYER_RC = $(UPDATED_KIT_DIR)/setRC.tcl
UPDATED_RCX_RULES = $(UPDATED_KIT_DIR)/rcx_patterns.rules

# Derived files, for a flow that reads the updated kit
updated_kit_libs = $(addprefix $(UPDATED_KIT_DIR)/lib/,$(patsubst %.gz,%,$(notdir $(call updated_kit_sources,$(1)))))
UPDATED_LIB_FILES_SS = $(call updated_kit_libs,SS)
UPDATED_LIB_FILES_TT = $(call updated_kit_libs,TT)
UPDATED_LIB_FILES_FF = $(call updated_kit_libs,FF)

# The list is written last, so it stands for the whole kit.
$(BANNED_CELLS): eco/kit/derive_kit.py eco/kit.mk $(UPDATED_KIT_SOURCES) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(UPDATED_KIT_DIR)
	python3 eco/kit/derive_kit.py --out $(UPDATED_KIT_DIR) --jobs $(UPDATED_KIT_THREADS) \
		--layer-rc $(PLATFORM_DIR)/setRC.tcl --rules $(PLATFORM_DIR)/rcx_patterns.rules \
		$(UPDATED_KIT_SOURCES) > $(UPDATED_KIT_DIR)/derive_kit.log 2>&1 || { cat $(UPDATED_KIT_DIR)/derive_kit.log; exit 1; }
	@sed -n '/^derive_kit: inverting/,/^derive_kit: wrote .*\/lib\//p' $(UPDATED_KIT_DIR)/derive_kit.log | sed '$$d'
	@tail -3 $(UPDATED_KIT_DIR)/derive_kit.log

kit: $(BANNED_CELLS)

# Bad cases of the kit script: a library whose buffers share one drive, and
# one whose four-input cells are all non-inverting, pure or parity cells
KIT_BAD_DIR = $(BUILD)/kit_bad
kit-bad:
	@mkdir -p $(KIT_BAD_DIR)
	for case in one_buffer_drive no_compound; do \
		echo "kit-bad: $$case"; \
		if python3 eco/kit/derive_kit.py --out $(KIT_BAD_DIR)/$$case --jobs 1 \
			--layer-rc $(PLATFORM_DIR)/setRC.tcl --rules $(PLATFORM_DIR)/rcx_patterns.rules \
			tests/cases/kit/$$case.lib > $(KIT_BAD_DIR)/$$case.log 2>&1; then \
			echo "kit-bad: $$case passed, but must fail"; exit 1; fi; \
		grep "derive_kit: FAIL: no" $(KIT_BAD_DIR)/$$case.log || { cat $(KIT_BAD_DIR)/$$case.log; exit 1; }; \
		test ! -e $(KIT_BAD_DIR)/$$case/banned_cells.txt || { echo "kit-bad: $$case wrote a list"; exit 1; }; \
	done

# Banned instances of both frozen levels, and the count's bad cases
COUNT_BANNED = python3 scripts/count_banned.py
PARTITION_FROZEN ?= $(BUILD)/pb_port
TOP_FROZEN ?= $(BUILD)/solent_pb
count-banned: $(BANNED_CELLS)
	$(COUNT_BANNED) --list $(BANNED_CELLS) --def $(PARTITION_FROZEN)/6_final.def --netlist $(PARTITION_FROZEN)/6_final.v
	$(COUNT_BANNED) --list $(BANNED_CELLS) --def $(TOP_FROZEN)/6_final.def --netlist $(TOP_FROZEN)/6_final.v

COUNT_CASES = tests/cases/count_banned
count-banned-bad:
	@mkdir -p $(KIT_BAD_DIR)
	! $(COUNT_BANNED) --list $(COUNT_CASES)/banned_cells.txt --def $(COUNT_CASES)/block.def \
		--netlist $(COUNT_CASES)/block.v --zero > $(KIT_BAD_DIR)/count_left.log 2>&1
	grep "FAIL: 2 banned instances are left" $(KIT_BAD_DIR)/count_left.log
	! $(COUNT_BANNED) --list $(COUNT_CASES)/banned_cells.txt --def $(COUNT_CASES)/block.def \
		--netlist $(COUNT_CASES)/mismatch.v > $(KIT_BAD_DIR)/count_mismatch.log 2>&1
	grep "FAIL: the DEF and the netlist differ" $(KIT_BAD_DIR)/count_mismatch.log

.PHONY: kit kit-bad count-banned count-banned-bad
