# Project checks: simulator and timer command lines

POPPY ?= poppy
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800
CHECK_THREADS ?= 2

check-%: SHELL = /bin/bash

# Leave the default goal to the including makefile
checks_default_goal := $(.DEFAULT_GOAL)

# Levels and their layouts
# The final netlist of a level and its parasitics at each corner come from
# its flow.
CHECK_PARTITION = pb_port
CHECK_TOP = solent_pb
CHECK_INSTANCES = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5
LAYOUT_pb_port ?= build/pb_port/6_final.def
LAYOUT_solent_pb ?= build/solent_pb/6_final.def
PLACED_pb_port ?= build/pb_port/3_3_place.def
PLACED_solent_pb ?= build/solent_pb/3_3_place.def
STITCHED_pb_port ?= build/pb_port/3_1_stitch.odb
FINAL_BUILD ?= build
final_netlist = $(FINAL_BUILD)/$(1)/6_final.v
final_spef = $(FINAL_BUILD)/$(1)/views/$(1)_$(subst S,s,$(subst F,f,$(subst T,t,$(2)))).spef
FLAT_NETLISTS = $(call final_netlist,$(CHECK_PARTITION)) $(call final_netlist,$(CHECK_TOP))

# Kit views
KIT_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS = $(KIT_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
CHECK_PARTITION_LEF ?= build/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(KIT_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
# CHECK_KIT=updated times the ECO build with the updated kit's Liberty
CHECK_KIT ?= stock
ifeq ($(CHECK_KIT),updated)
kit_libs = $(call updated_kit_libs,$(1)) $(KIT_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
endif

# Simulation models
# The kit models only the RVT cells, so the LVT and SLVT models are run-time
# copies under their own names.
CHECK_CELL_DIR = $(CHECKS_DIR)/cells
CHECK_CELL_MODELS = $(CHECK_CELL_DIR)/*.v
CHECK_RAM_MODELS = tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
$(CHECK_CELL_DIR)/done:
	@mkdir -p $(@D)
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
		name=$$(basename $$model); cp $$model $(@D)/$$name; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(echo $$name | sed "s/RVT/$${vt}VT/"); \
		done; \
	done
	@touch $@

# Run a check under a time limit and keep its log: $(1) check, $(2) log, $(3) command
# A crash, a time-out or a log without its verdict fails the check.
define run_check
	@mkdir -p $(dir $(2))
	@echo "$(1): log in $(2)"
	@timeout $(CHECK_TIMEOUT) $(3) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, stopped with exit $$status"; exit 1; fi; \
	grep -q "^$(1): PASS" $(2) || { echo "$(1): FAIL, no verdict in $(2)"; exit 1; }
endef

# Run a bad case, which must fail with the given message: $(1) check, $(2) log, $(3) command, $(4) message
define run_bad_case
	@mkdir -p $(dir $(2))
	@echo "$(1): bad case, expected to fail"
	@timeout $(CHECK_TIMEOUT) $(3) 2>&1 | tee $(2); status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad case passed"; exit 1; fi; \
	grep -q "$(4)" $(2) || { echo "$(1): the bad case failed without '$(4)'"; exit 1; }; \
	echo "$(1): the bad case failed as expected"
endef

# Fail on missing inputs: $(1) check, $(2) files
define require
	@for file in $(2); do \
		test -s $$file || { echo "$(1): FAIL, missing $$file"; exit 1; }; \
	done
endef

# Unknown control outputs after reset
RESET_X_BENCH = tb/checks/reset_x_tb.sv
RESET_X_RTL ?= -f rtl/top/files.f -f rtl/port/files.f tb/models/ICGx2_ASAP7_75t_R.sv $(CHECK_RAM_MODELS)
RESET_X_NETLISTS ?= build/$(CHECK_TOP)/1_synth.v build/$(CHECK_PARTITION)/1_synth.v
check-reset-x:
	$(call run_check,reset_x,$(CHECKS_DIR)/reset_x/rtl.log,\
		$(POPPY) sim $(RESET_X_RTL) $(RESET_X_BENCH) --top reset_x_tb)

check-reset-x-netlist: $(CHECK_CELL_DIR)/done
	$(call require,reset_x,$(RESET_X_NETLISTS))
	$(call run_check,reset_x,$(CHECKS_DIR)/reset_x/netlist.log,\
		$(POPPY) sim -nospecify $(RESET_X_NETLISTS) $(CHECK_CELL_MODELS) $(CHECK_RAM_MODELS) $(RESET_X_BENCH) --top reset_x_tb)

check-reset-x-bad:
	$(call run_bad_case,reset_x,$(CHECKS_DIR)/reset_x/bad.log,\
		$(POPPY) sim $(RESET_X_RTL) $(RESET_X_BENCH) tests/cases/reset_x/stuck_ready.sv \
		--top reset_x_tb --top reset_x_stuck_ready,fab3_ready is unknown)

# SLVT share of the standard cells
define slvt_target
check-slvt-$(1):
	$$(call run_check,slvt_share,$(CHECKS_DIR)/slvt_share/$(1).log,$(PYTHON) scripts/slvt_share.py $(LAYOUT_$(1)))
endef
$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(eval $(call slvt_target,$(level))))

check-slvt-bad:
	$(call run_bad_case,slvt_share,$(CHECKS_DIR)/slvt_share/bad.log,\
		$(PYTHON) scripts/slvt_share.py tests/cases/slvt_share/over_limit.v,SLVT share 40.0%)

# Partition utilization and the channels between partitions
check-utilization-$(CHECK_PARTITION):
	$(call run_check,utilization,$(CHECKS_DIR)/utilization/$(CHECK_PARTITION).log,\
		env LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" CHECK_DEF=$(PLACED_$(CHECK_PARTITION)) \
		$(OPENROAD) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl)

check-utilization-bad:
	$(call run_bad_case,utilization,$(CHECKS_DIR)/utilization/bad.log,\
		env LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" CHECK_DEF=tests/cases/utilization/sparse.def \
		$(OPENROAD) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl,utilization: FAIL)

check-channels-$(CHECK_TOP):
	$(call run_check,channels,$(CHECKS_DIR)/channels/$(CHECK_TOP).log,\
		env LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(CHECK_PARTITION_LEF)" PARTITION=$(CHECK_PARTITION) CHECK_DEF=$(PLACED_$(CHECK_TOP)) \
		$(OPENROAD) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_channels.tcl)

check-channels-bad:
	$(call run_bad_case,channels,$(CHECKS_DIR)/channels/bad.log,\
		env LEF_FILES="$(KIT_TECH_LEF) tests/cases/channels/pb_port.lef" PARTITION=$(CHECK_PARTITION) \
		CHECK_DEF=tests/cases/channels/wide_channel.def \
		$(OPENROAD) -no_splash -exit -threads $(CHECK_THREADS) scripts/check_channels.tcl,widest channel 20.000 um)

# Flat timing, skew and insertion delay across the hierarchy
# The router's timer reads the flat design in under a minute, where sta takes
# several. The scripts keep to OpenSTA's commands.
FLAT_TIMER = $(LAYPNR) -no_splash -exit -threads $(CHECK_THREADS)
flat_inputs = LIB_FILES="$(call kit_libs,$(1))" NETLISTS="$(FLAT_NETLISTS)" TOP=$(CHECK_TOP) \
	SPEF_TOP=$(call final_spef,$(CHECK_TOP),$(1)) SPEF_PARTITION=$(call final_spef,$(CHECK_PARTITION),$(1)) \
	PARTITION_INSTANCES="$(CHECK_INSTANCES)"
case_inputs = LIB_FILES="$(call kit_libs,$(2))" NETLISTS=tests/cases/$(1)/design.v TOP=$(CHECK_TOP) \
	SPEF_TOP=tests/cases/$(1)/$(CHECK_TOP).spef SPEF_PARTITION=tests/cases/$(1)/$(CHECK_PARTITION).spef \
	PARTITION_INSTANCES=u_port0 SDC_FILE=tests/cases/$(1)/func.sdc

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(call run_check,clock_tree,$(CHECKS_DIR)/clock_tree/run.log,\
		env $(call flat_inputs,SS) SDC_FILE=constraints/$(CHECK_TOP).func.sdc REPORT_DIR=$(CHECKS_DIR)/clock_tree \
		$(FLAT_TIMER) scripts/check_clock_tree.tcl)

check-clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)/clock_tree/bad $(CHECKS_DIR)/clock_tree/bad_skew
	$(call run_bad_case,clock_tree,$(CHECKS_DIR)/clock_tree/bad/run.log,\
		env $(call case_inputs,clock_tree,SS) REPORT_DIR=$(CHECKS_DIR)/clock_tree/bad \
		$(FLAT_TIMER) scripts/check_clock_tree.tcl,insertion delay 974)
	$(call run_bad_case,clock_tree,$(CHECKS_DIR)/clock_tree/bad_skew/run.log,\
		env $(call case_inputs,clock_skew,SS) REPORT_DIR=$(CHECKS_DIR)/clock_tree/bad_skew \
		$(FLAT_TIMER) scripts/check_clock_tree.tcl,largest register skew 186.7 ps)

# Hold buffers of the top by endpoint group, a report at the hold corner
check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)/hold_buffers
	$(call run_check,hold_buffers,$(CHECKS_DIR)/hold_buffers/run.log,\
		env $(call flat_inputs,FF) SDC_FILE=constraints/$(CHECK_TOP).func.sdc REPORT_DIR=$(CHECKS_DIR)/hold_buffers \
		$(FLAT_TIMER) scripts/count_hold_buffers.tcl)

check-hold-buffers-bad:
	@mkdir -p $(CHECKS_DIR)/hold_buffers/bad
	$(call run_bad_case,hold_buffers,$(CHECKS_DIR)/hold_buffers/bad/run.log,\
		env $(call case_inputs,hold_buffers,FF) REPORT_DIR=$(CHECKS_DIR)/hold_buffers/bad \
		$(FLAT_TIMER) scripts/count_hold_buffers.tcl,reach no endpoint)

FLAT_RUNS = func-SS func-FF scan_shift-SS scan_shift-FF
define flat_timing_target
check-flat-timing-$(1)-$(2):
	@mkdir -p $(CHECKS_DIR)/flat_timing/$(1)-$(2)
	$$(call run_check,flat_timing,$(CHECKS_DIR)/flat_timing/$(1)-$(2)/run.log,\
		env $$(call flat_inputs,$(2)) MODE=$(1) CORNER=$(2) SDC_FILE=constraints/$(CHECK_TOP).$(1).sdc \
		REPORT_DIR=$(CHECKS_DIR)/flat_timing/$(1)-$(2) $$(FLAT_TIMER) scripts/check_flat_timing.tcl)
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_timing_target,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))))))
check-flat-timing: $(FLAT_RUNS:%=check-flat-timing-%)

check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/flat_timing/bad
	$(call run_bad_case,flat_timing,$(CHECKS_DIR)/flat_timing/bad/run.log,\
		env $(call case_inputs,flat_timing,SS) MODE=func CORNER=SS REPORT_DIR=$(CHECKS_DIR)/flat_timing/bad \
		$(FLAT_TIMER) scripts/check_flat_timing.tcl,setup WNS -1051)

# Idle power against full load
# The bench runs on the final netlists from a random power-up state, and the
# activity of each window is dumped by a second top module. Power is taken at
# the typical corner, as the sign-off power check takes it.
IDLE_DIR = $(CHECKS_DIR)/idle_power
CHECK_BENCH_FILES ?= -f tb/files.f
GATE_BENCH = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify -initreg random:1 $(CHECK_BENCH_FILES) $(FLAT_NETLISTS) $(CHECK_CELL_MODELS) $(CHECK_RAM_MODELS) \
	tb/checks/activity_window.sv --top solent_pb_tb --top activity_window
FULL_LOAD_CYCLES = 1000
check-idle-power: $(CHECK_CELL_DIR)/done
	$(call require,idle_power,$(FLAT_NETLISTS) $(call final_spef,$(CHECK_TOP),TT) $(call final_spef,$(CHECK_PARTITION),TT))
	@mkdir -p $(IDLE_DIR)
	@echo "idle_power: finding the idle window in the bench's gating run"
	@timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) -nospecify -initreg random:1 -f tb/files.f $(FLAT_NETLISTS) $(CHECK_CELL_MODELS) \
		$(CHECK_RAM_MODELS) --top solent_pb_tb +test=gating > $(IDLE_DIR)/gating.log 2>&1; \
	grep -q "^BENCH PASS" $(IDLE_DIR)/gating.log || { echo "idle_power: FAIL, the gating run did not pass"; exit 1; }
	@start=$$(sed -n 's/^FIGURE idle_start_ns //p' $(IDLE_DIR)/gating.log); \
	end=$$(sed -n 's/^FIGURE idle_end_ns //p' $(IDLE_DIR)/gating.log); \
	test -n "$$start" -a -n "$$end" || { echo "idle_power: FAIL, no idle window in $(IDLE_DIR)/gating.log"; exit 1; }; \
	echo "idle_power: dumping the idle window, $$start to $$end ns"; \
	timeout $(CHECK_TIMEOUT) $(GATE_BENCH) +test=gating +activity_file=$(IDLE_DIR)/idle.vcd \
		+activity_from_ns=$$start +activity_to_ns=$$end > $(IDLE_DIR)/idle.log 2>&1; \
	grep -q "^activity_window: window closed" $(IDLE_DIR)/idle.log || { echo "idle_power: FAIL, no idle activity"; exit 1; }
	@echo "idle_power: dumping $(FULL_LOAD_CYCLES) cycles of full load from the workload run"
	@timeout $(CHECK_TIMEOUT) $(GATE_BENCH) +test=workload +activity_file=$(IDLE_DIR)/full.vcd \
		+activity_busy_cycles=$(FULL_LOAD_CYCLES) > $(IDLE_DIR)/full.log 2>&1; \
	grep -q "^activity_window: window closed" $(IDLE_DIR)/full.log || { echo "idle_power: FAIL, no full-load activity"; exit 1; }
	$(call run_check,idle_power,$(IDLE_DIR)/power.log,\
		env $(call flat_inputs,TT) SDC_FILE=constraints/$(CHECK_TOP).func.sdc REPORT_DIR=$(IDLE_DIR) \
		FULL_ACTIVITY=$(IDLE_DIR)/full.vcd IDLE_ACTIVITY=$(IDLE_DIR)/idle.vcd ACTIVITY_SCOPE=solent_pb_tb/dut \
		$(FLAT_TIMER) scripts/check_idle_power.tcl)

check-idle-power-bad:
	@mkdir -p $(IDLE_DIR)/bad
	$(call run_bad_case,idle_power,$(IDLE_DIR)/bad/power.log,\
		env $(call case_inputs,idle_power,TT) REPORT_DIR=$(IDLE_DIR)/bad \
		FULL_ACTIVITY=tests/cases/idle_power/full.saif IDLE_ACTIVITY=tests/cases/idle_power/idle.saif \
		ACTIVITY_SCOPE=solent_pb_tb/dut $(FLAT_TIMER) scripts/check_idle_power.tcl,is 23.9% of full load)

# Scan shift through every chain
# Every flop of the netlist, scan flop or not, must lie on a chain. Each
# instance line counts once, and every partition instance of the top brings
# the partition's flops.
SCAN_BENCH = tb/checks/scan_shift_tb.sv
scan_flops = grep -c -E '^\s*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' $(1)
# SCAN_NETLIST_pb_port names a final netlist to shift through in place of the
# stitched layout's.
SCAN_NETLIST_$(CHECK_PARTITION) ?=
check-scan-shift-$(CHECK_PARTITION): $(CHECK_CELL_DIR)/done
	@mkdir -p $(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)
ifneq ($(SCAN_NETLIST_$(CHECK_PARTITION)),)
	$(call require,scan_shift,$(SCAN_NETLIST_$(CHECK_PARTITION)))
	cp $(SCAN_NETLIST_$(CHECK_PARTITION)) $(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.v
else
	$(call require,scan_shift,$(STITCHED_$(CHECK_PARTITION)))
	@echo "scan_shift: writing the netlist of $(STITCHED_$(CHECK_PARTITION))"
	@FLOW_COMMON=flow/common TECH_LEF=$(KIT_TECH_LEF) SC_LEFS="$(KIT_CELL_LEFS)" MACRO_LEFS="$(KIT_MACRO_LEFS)" LIB_FILES_SS= \
		STAGE_INPUT=$(STITCHED_$(CHECK_PARTITION)) STAGE_OUTPUT=$(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.v \
		timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) flow/common/write_netlist.tcl \
		> $(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.log; echo "scan_shift: FAIL, no netlist"; exit 1; }
endif
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/sim.log,\
		$(POPPY) sim -nospecify $(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.v $(CHECK_CELL_MODELS) $(CHECK_RAM_MODELS) \
		$(SCAN_BENCH) --top scan_shift_tb \
		+flops=$$($(call scan_flops,$(CHECKS_DIR)/scan_shift/$(CHECK_PARTITION)/netlist.v)))

check-scan-shift-$(CHECK_TOP): $(CHECK_CELL_DIR)/done
	$(call require,scan_shift,$(FLAT_NETLISTS))
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_shift/$(CHECK_TOP)/sim.log,\
		$(POPPY) sim --threads $(CHECK_THREADS) -nospecify -DSCAN_TOP $(FLAT_NETLISTS) $(CHECK_CELL_MODELS) $(CHECK_RAM_MODELS) $(SCAN_BENCH) --top scan_shift_tb \
		+flops=$$(( $$($(call scan_flops,$(call final_netlist,$(CHECK_TOP)))) + \
		$$(grep -c -E '^\s*$(CHECK_PARTITION) ' $(call final_netlist,$(CHECK_TOP))) * \
		$$($(call scan_flops,$(call final_netlist,$(CHECK_PARTITION)))) )))

check-scan-shift-bad: $(CHECK_CELL_DIR)/done
	$(call run_bad_case,scan_shift,$(CHECKS_DIR)/scan_shift/bad.log,\
		$(POPPY) sim -nospecify tests/cases/scan_shift/broken_chain.v $(CHECK_CELL_MODELS) $(SCAN_BENCH) \
		--top scan_shift_tb +flops=8,chain 2 never changed)

# All checks, and every bad case
CHECK_TARGETS = check-reset-x check-reset-x-netlist check-slvt-$(CHECK_PARTITION) check-slvt-$(CHECK_TOP) \
	check-utilization-$(CHECK_PARTITION) check-channels-$(CHECK_TOP) check-clock-tree check-hold-buffers check-flat-timing \
	check-idle-power check-scan-shift-$(CHECK_PARTITION) check-scan-shift-$(CHECK_TOP)
CHECK_BAD_CASES = check-reset-x-bad check-slvt-bad check-utilization-bad check-channels-bad check-clock-tree-bad \
	check-hold-buffers-bad check-flat-timing-bad check-idle-power-bad check-scan-shift-bad \
	kit-bad count-banned-bad count-changed-bad pin-order-bad sim-reserve-bad sim-sched-bad sim-long-packet-bad
checks: $(CHECK_TARGETS)
checks-bad: $(CHECK_BAD_CASES)

# The same checks on the kit-update ECO build, timed with the updated kit:
# its final netlists, parasitics and layouts, the partition's ECO abstract,
# and its final partition netlist for the scan shift. The RTL checks and the
# reset check on the synthesized netlists repeat the frozen build's, since the
# ECO keeps the synthesized netlist.
CHECKS_ECO_BUILD ?= build/eco
checks-eco: kit
	$(MAKE) --no-print-directory -k checks CHECK_KIT=updated FINAL_BUILD=$(CHECKS_ECO_BUILD) CHECKS_DIR=build/checks_eco \
		LAYOUT_$(CHECK_PARTITION)=$(CHECKS_ECO_BUILD)/$(CHECK_PARTITION)/6_final.def \
		LAYOUT_$(CHECK_TOP)=$(CHECKS_ECO_BUILD)/$(CHECK_TOP)/6_final.def \
		PLACED_$(CHECK_PARTITION)=$(CHECKS_ECO_BUILD)/$(CHECK_PARTITION)/6_final.def \
		PLACED_$(CHECK_TOP)=$(CHECKS_ECO_BUILD)/$(CHECK_TOP)/6_final.def \
		CHECK_PARTITION_LEF=$(CHECKS_ECO_BUILD)/$(CHECK_PARTITION)/views/$(CHECK_PARTITION).lef \
		SCAN_NETLIST_$(CHECK_PARTITION)=$(CHECKS_ECO_BUILD)/$(CHECK_PARTITION)/6_final.v

.PHONY: checks checks-eco checks-bad $(CHECK_TARGETS) $(CHECK_BAD_CASES) $(FLAT_RUNS:%=check-flat-timing-%)
.DEFAULT_GOAL := $(checks_default_goal)
