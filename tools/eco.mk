# Kit update ECO of both levels

ECO_MK := $(lastword $(MAKEFILE_LIST))
ECO_STAGES = reference replace route extract setup hold reroute final final_extract timing views gds
ECO_LEVELS = pb_port solent_pb

ifndef ECO_LEVEL

# Each target eco-STAGE-LEVEL runs this file again for one level, so that the
# two levels' settings never meet
$(foreach level,$(ECO_LEVELS),$(foreach stage,$(ECO_STAGES),eco-$(stage)-$(level))):
	+$(MAKE) --no-print-directory -f $(ECO_MK) ECO_LEVEL=$(lastword $(subst -, ,$@)) \
		$(patsubst eco-%-$(lastword $(subst -, ,$@)),%,$@)

# The partition first, since the top reads its views
# These names stay clear of the flow's own eco stage (eco-pb_port, eco-solent_pb).
kit-eco-pb_port: eco-timing-pb_port eco-views-pb_port eco-gds-pb_port
kit-eco-solent_pb: kit-eco-pb_port eco-timing-solent_pb eco-gds-solent_pb
kit-eco: kit-eco-solent_pb

.PHONY: kit-eco kit-eco-pb_port kit-eco-solent_pb $(foreach level,$(ECO_LEVELS),$(foreach stage,$(ECO_STAGES),eco-$(stage)-$(level)))

else

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
ECO_BUILD ?= $(BUILD)/eco
THREADS ?= 4
# Pin the tools to as many cores as they have threads, from ECO_FIRST_CORE on
ECO_FIRST_CORE ?= 0
PIN_CORES ?= taskset -c $(ECO_FIRST_CORE)-$(shell echo $$(( $(ECO_FIRST_CORE) + $(THREADS) - 1 )))
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

include flow/$(ECO_LEVEL)/config.mk
include eco/kit.mk

B := $(ECO_BUILD)/$(ECO_LEVEL)
LOGS := $(B)/logs
STAMPS := $(B)/stamps

# Libraries, frozen and updated
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
# Threshold voltages that the ECO may place, those of the frozen level by default
ECO_ADDED_VT ?=
ECO_VT_FLAVOURS = $(VT_FLAVOURS) $(ECO_ADDED_VT)
SC_LEFS = $(foreach vt,$(ECO_VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
ECO_FILL_CELLS ?= $(FILL_CELLS)
FILL_CELLS := $(ECO_FILL_CELLS)
eco_kit_libs = $(foreach lib,$(call updated_kit_libs,$(1)),$(if $(filter $(ECO_VT_FLAVOURS),$(word 3,$(subst _, ,$(notdir $(lib))))),$(lib)))

ifeq ($(ECO_LEVEL),pb_port)
FROZEN = $(PARTITION_FROZEN)
MACRO_LEFS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)
level_libs = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
frozen_level_libs = $(level_libs)
ECO_CLOCK_TCL = eco/pb_port/clock_tree.tcl
ECO_SDC_EXTRA =
ECO_RAISE_LAYERS = M4-M6
LEVEL_INPUTS =
else
FROZEN = $(TOP_FROZEN)
PARTITION_ECO ?= $(ECO_BUILD)/$(PARTITION)
FROZEN_PARTITION_VIEWS ?= $(PARTITION_FROZEN)/views
MACRO_LEFS = $(PARTITION_ECO)/views/$(PARTITION).lef
level_libs = $(PARTITION_ECO)/views/$(PARTITION)_$(shell echo $(1) | tr A-Z a-z).lib
frozen_level_libs = $(FROZEN_PARTITION_VIEWS)/$(PARTITION)_$(shell echo $(1) | tr A-Z a-z).lib
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*
ECO_CLOCK_TCL = eco/solent_pb/taps.tcl
ECO_SDC_EXTRA = flow/solent_pb/scan_enable.tcl
ECO_RAISE_LAYERS = M4-M7
export NET_LAYERS_TCL = tools/hooks/solent_pb_net_layers.tcl
export SPINE_LAYERS
export PARTITION_LATENCY = $(PARTITION_ECO)/timing.tcl
export TAP_TOLERANCE = 2
# The hold repair's reroute took back 18 ps of the top's setup repair on the
# register read data from the partitions (-7.8 ps at SS), so a second round
# repairs the rerouted layout (+9.2 ps). The partition keeps one round, since
# a second one ended 7.6 ps lower on its link loop.
ECO_ROUNDS = 2
LEVEL_INPUTS = $(MACRO_LEFS) $(foreach corner,SS FF,$(call level_libs,$(corner))) $(PARTITION_LATENCY)
endif

export PLATFORM_DIR DESIGN_NAME THREADS DONT_USE_CELLS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER CTS_WIRE_LAYER HOLD_SLACK_MARGIN BANNED_CELLS ECO_CLOCK_TCL ECO_SDC_EXTRA ECO_RAISE_LAYERS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS MACRO_LEFS
export FLOW_COMMON = flow/common
export ECO_COMMON = eco/common
export FLOW_SDC = $(SDC_FUNC)
export ECO_REPAIR_TCL = tools/hooks/eco_repair.tcl
export ECO_RAISE_LENGTH = 20
# Setup is repaired up to this margin on the ECO's extraction, so that the
# rerouted nets of the repair end above zero (the top read -0.04 ps with none,
# +8.7 ps with 5 ps)
ECO_SETUP_MARGIN ?= 5
export ECO_SETUP_MARGIN
export CLOCK_REFERENCE = $(B)/reference/clock.tcl
export REPORTS = $(B)/reports

# The ECO reads the updated kit, the reference the frozen one
UPDATED_KIT = LIB_FILES_SS="$(call eco_kit_libs,SS) $(call level_libs,SS)" \
	LIB_FILES_TT="$(call eco_kit_libs,TT) $(call level_libs,TT)" \
	LIB_FILES_FF="$(call eco_kit_libs,FF) $(call level_libs,FF)" \
	LAYER_RC=$(UPDATED_LAYER_RC) EXTRACT_RULES=$(UPDATED_RCX_RULES)
FROZEN_KIT ?= LIB_FILES_SS="$(call corner_libs,SS) $(call frozen_level_libs,SS)" \
	LIB_FILES_FF="$(call corner_libs,FF) $(call frozen_level_libs,FF)" \
	LAYER_RC=$(PLATFORM_DIR)/setRC.tcl EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# Content stamps, as in the flow
SETTINGS_TEXT = $(foreach name,DESIGN_NAME VT_FLAVOURS ECO_VT_FLAVOURS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER CTS_WIRE_LAYER HOLD_SLACK_MARGIN FILL_CELLS ECO_RAISE_LAYERS ECO_RAISE_LENGTH ECO_SETUP_MARGIN \
	TAP_TOLERANCE PLATFORM_DIR,$(name)=$($(name)))
COMMON_INPUTS = flow/$(ECO_LEVEL)/config.mk flow/common/read_libraries.tcl flow/common/tree_sdc.tcl \
	eco/common/read_design.tcl eco/common/clock.tcl eco/common/placement.tcl $(ECO_SDC_EXTRA) $(SDC_FUNC) $(BANNED_CELLS)

.SECONDEXPANSION:
$(STAMPS)/%.sig: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_TEXT)'; cat $(COMMON_INPUTS) $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco $* changed"; fi

FORCE:
.PHONY: FORCE

# One tool run: tool, stage name, script, input, output, further settings
define run_tool
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "eco: $(ECO_LEVEL) $(2)"
	@start=$$(date +%s); \
	$(6) STAGE_INPUT=$(4) STAGE_OUTPUT=$(5) $(PIN_CORES) $(1) -exit -no_splash -threads $(THREADS) $(3) \
		> $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	echo "eco: $(ECO_LEVEL) $(2) took $$(( $$(date +%s) - start )) s"
	@grep -h -E "^(eco|replace|clock_step|taps|route|extract|views):" $(LOGS)/$(2).log || true
endef

# Frozen clock and slack, one corner a session as sign-off times them, from
# the frozen layout extracted under the frozen rules, and the frozen layout's
# parasitics under the updated rules for the replacement
inputs_reference = eco/common/extract.tcl eco/common/clock_reference.tcl $(FROZEN)/6_final.def
$(CLOCK_REFERENCE): $(STAMPS)/reference.sig
	@mkdir -p $(@D)
	$(call run_tool,$(OPENROAD),reference_extract,eco/common/extract.tcl,$(FROZEN)/6_final.def,$(@D)/frozen.spef,$(FROZEN_KIT) \
		MACRO_LEFS="$(if $(PARTITION_ECO),$(FROZEN_PARTITION_VIEWS)/$(PARTITION).lef,$(MACRO_LEFS))")
	$(call run_tool,$(LAYPNR),reference_ff,eco/common/clock_reference.tcl,$(FROZEN)/6_final.odb,$(@D)/clock_ff.tcl,$(FROZEN_KIT) \
		CORNER=FF STAGE_SPEF=$(@D)/frozen.spef)
	$(call run_tool,$(OPENROAD),reference_kit_extract,eco/common/extract.tcl,$(FROZEN)/6_final.def,$(@D)/frozen_kit.spef,$(UPDATED_KIT))
	$(call run_tool,$(LAYPNR),reference,eco/common/clock_reference.tcl,$(FROZEN)/6_final.odb,$@,$(FROZEN_KIT) \
		CORNER=SS STAGE_SPEF=$(@D)/frozen.spef)

# Banned cells replaced and placed, their nets routed again globally
# A functional ECO gives its own edit script and inputs here.
ECO_EDIT_TCL ?= eco/common/replace_banned.tcl
ECO_EDIT_INPUTS ?=
ECO_EDIT_SETTINGS ?=
# The kit-update ECO retunes the spine's taps before its setup repair
ECO_SETUP_STEPS ?= clock setup
inputs_replace = $(ECO_EDIT_TCL) $(ECO_EDIT_INPUTS) $(CLOCK_REFERENCE) $(LEVEL_INPUTS) $(call eco_kit_libs,FF)
$(B)/eco_1_replace.odb: $(STAMPS)/replace.sig $(BANNED_CELLS)
	$(call run_tool,$(LAYPNR),replace,$(ECO_EDIT_TCL),$(FROZEN)/6_final.odb,$@,$(UPDATED_KIT) CORNERS="SS FF" $(ECO_EDIT_SETTINGS) \
		STAGE_SPEF=$(B)/reference/frozen_kit.spef)

inputs_route = eco/common/route.tcl $(B)/eco_1_replace.odb
$(B)/eco_2_route.odb: $(STAMPS)/route.sig
	$(call run_tool,$(LAYPNR),route,eco/common/route.tcl,$(B)/eco_1_replace.odb,$@,$(UPDATED_KIT))

inputs_extract = eco/common/extract.tcl $(B)/eco_2_route.odb
$(B)/eco_2_route.spef: $(STAMPS)/extract.sig
	$(call run_tool,$(OPENROAD),extract,eco/common/extract.tcl,$(B)/eco_2_route.def,$@,$(UPDATED_KIT))

# Clock step and setup at SS, then hold at FF, on the extracted layout
# Each corner has a session of its own, since the top's port budgets and its
# reg_clk latency mix between corners loaded together.
REPAIR_INPUTS = eco/common/repair.tcl $(ECO_REPAIR_TCL) $(NET_LAYERS_TCL) $(CLOCK_REFERENCE) $(B)/eco_2_route.spef $(LEVEL_INPUTS)
inputs_setup = $(REPAIR_INPUTS) $(ECO_CLOCK_TCL) $(B)/eco_2_route.odb
$(B)/eco_3_setup.odb: $(STAMPS)/setup.sig
	$(call run_tool,$(LAYPNR),setup,eco/common/repair.tcl,$(B)/eco_2_route.odb,$@,$(UPDATED_KIT) CORNER=SS \
		REPAIR_STEPS="$(ECO_SETUP_STEPS)" STAGE_SPEF=$(B)/eco_2_route.spef)

inputs_hold = $(REPAIR_INPUTS) $(B)/eco_3_setup.odb
$(B)/eco_3_hold.odb: $(STAMPS)/hold.sig
	$(call run_tool,$(LAYPNR),hold,eco/common/repair.tcl,$(B)/eco_3_setup.odb,$@,$(UPDATED_KIT) CORNER=FF \
		REPAIR_STEPS=hold STAGE_SPEF=$(B)/eco_2_route.spef)

inputs_reroute = eco/common/route.tcl $(B)/eco_3_hold.odb
$(B)/eco_4_route.odb: $(STAMPS)/reroute.sig
	$(call run_tool,$(LAYPNR),reroute,eco/common/route.tcl,$(B)/eco_3_hold.odb,$@,$(UPDATED_KIT))

# A second round of repair on the rerouted layout, for an ECO whose reroute
# takes back part of the first round's gain. Its setup session also mends
# hold misses at SS, where a moved clock mean shifts the port budgets.
ECO_ROUNDS ?= 1
ROUTED = $(B)/eco_4_route
ifeq ($(ECO_ROUNDS),2)
ROUTED = $(B)/eco_6_route
inputs_extract2 = eco/common/extract.tcl $(B)/eco_4_route.odb
$(B)/eco_4_route.spef: $(STAMPS)/extract2.sig
	$(call run_tool,$(OPENROAD),extract2,eco/common/extract.tcl,$(B)/eco_4_route.def,$@,$(UPDATED_KIT))

REPAIR2_INPUTS = eco/common/repair.tcl $(ECO_REPAIR_TCL) $(NET_LAYERS_TCL) $(CLOCK_REFERENCE) $(B)/eco_4_route.spef $(LEVEL_INPUTS)
inputs_setup2 = $(REPAIR2_INPUTS) $(B)/eco_4_route.odb
$(B)/eco_5_setup.odb: $(STAMPS)/setup2.sig
	$(call run_tool,$(LAYPNR),setup2,eco/common/repair.tcl,$(B)/eco_4_route.odb,$@,$(UPDATED_KIT) CORNER=SS \
		REPAIR_STEPS="setup hold" STAGE_SPEF=$(B)/eco_4_route.spef)

inputs_hold2 = $(REPAIR2_INPUTS) $(B)/eco_5_setup.odb
$(B)/eco_5_hold.odb: $(STAMPS)/hold2.sig
	$(call run_tool,$(LAYPNR),hold2,eco/common/repair.tcl,$(B)/eco_5_setup.odb,$@,$(UPDATED_KIT) CORNER=FF \
		REPAIR_STEPS=hold STAGE_SPEF=$(B)/eco_4_route.spef)

inputs_reroute2 = eco/common/route.tcl $(B)/eco_5_hold.odb
$(B)/eco_6_route.odb: $(STAMPS)/reroute2.sig
	$(call run_tool,$(LAYPNR),reroute2,eco/common/route.tcl,$(B)/eco_5_hold.odb,$@,$(UPDATED_KIT))
endif

# Final database, DEF and netlist, then their parasitics
inputs_final = flow/common/final.tcl $(ROUTED).odb
$(B)/6_final.odb: $(STAMPS)/final.sig
	$(call run_tool,$(LAYPNR),final,flow/common/final.tcl,$(ROUTED).odb,$@,$(UPDATED_KIT))

inputs_final_extract = eco/common/extract.tcl $(B)/6_final.odb
$(B)/6_final.spef: $(STAMPS)/final_extract.sig
	$(call run_tool,$(OPENROAD),final_extract,eco/common/extract.tcl,$(B)/6_final.def,$@,$(UPDATED_KIT))

# Routed timing and clock at SS and FF, one corner a session, and the
# clock's move for the level above
inputs_timing = eco/common/timing.tcl $(CLOCK_REFERENCE) $(B)/6_final.spef $(LEVEL_INPUTS)
$(B)/timing.tcl: $(STAMPS)/timing.sig
	$(call run_tool,$(LAYPNR),timing_ff,eco/common/timing.tcl,$(B)/6_final.odb,$(B)/timing_ff.tcl,$(UPDATED_KIT) CORNER=FF \
		STAGE_SPEF=$(B)/6_final.spef CLOCK_REFERENCE=$(B)/reference/clock_ff.tcl)
	$(call run_tool,$(LAYPNR),timing,eco/common/timing.tcl,$(B)/6_final.odb,$@,$(UPDATED_KIT) CORNER=SS \
		STAGE_SPEF=$(B)/6_final.spef)

# Views for the level above, one corner a session, from an SDC without driving cells
VIEW_CORNERS = SS TT FF
$(B)/views/$(DESIGN_NAME).sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
inputs_views = eco/common/views.tcl $(B)/views/$(DESIGN_NAME).sdc $(B)/6_final.spef
$(B)/views/$(DESIGN_NAME).lef: $(STAMPS)/views.sig
	@for corner in $(VIEW_CORNERS); do \
		$(MAKE) --no-print-directory -f $(ECO_MK) ECO_LEVEL=$(ECO_LEVEL) view CORNER=$$corner || exit 1; \
	done
	cp $(B)/6_final.v $(B)/views/$(DESIGN_NAME).v

view:
	$(call run_tool,$(LAYPNR),views_$(CORNER),eco/common/views.tcl,$(B)/6_final.odb,none,$(UPDATED_KIT) CORNER=$(CORNER) \
		FLOW_SDC=$(B)/views/$(DESIGN_NAME).sdc VIEWS=$(B)/views STAGE_SPEF=$(B)/6_final.spef)

# GDS, merged by KLayout with the kit's cell layouts and, at the top, the partition's ECO layout
GDS_CELLS = $(foreach vt,$(ECO_VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
	$(if $(PARTITION_ECO),$(PARTITION_ECO)/6_final.gds)
inputs_gds = flow/common/stream_gds.py $(B)/6_final.odb $(if $(PARTITION_ECO),$(PARTITION_ECO)/6_final.gds)
$(B)/6_final.gds: $(STAMPS)/gds.sig
	@echo "eco: $(ECO_LEVEL) gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(B)/6_final.def -rd out=$@ -rd top=$(DESIGN_NAME) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
		-rd cell_gds="$(GDS_CELLS)" -rd empty='$(GDS_ALLOW_EMPTY)' -r flow/common/stream_gds.py > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }; \
	echo "eco: $(ECO_LEVEL) gds took $$(( $$(date +%s) - start )) s"
	@grep -h "^stream_gds:" $(LOGS)/gds.log

# Stage targets
reference: $(CLOCK_REFERENCE)
replace: $(B)/eco_1_replace.odb
route: $(B)/eco_2_route.odb
extract: $(B)/eco_2_route.spef
setup: $(B)/eco_3_setup.odb
hold: $(B)/eco_3_hold.odb
reroute: $(B)/eco_4_route.odb
final: $(B)/6_final.odb
final_extract: $(B)/6_final.spef
timing: $(B)/timing.tcl
views: $(B)/views/$(DESIGN_NAME).lef
gds: $(B)/6_final.gds
.PHONY: $(ECO_STAGES) view

endif
