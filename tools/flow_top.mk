# Flow of the top level

FLOW_TOP_MK := $(lastword $(MAKEFILE_LIST))
TOP_LEVEL = solent_pb
TOP_STAGES = synth floorplan pins regions power global_place place report picture early

ifndef TOP_RUN

# Each target STAGE-solent_pb runs this file again on its own, so that the
# top's settings never meet the partition's
$(foreach stage,$(TOP_STAGES),$(stage)-$(TOP_LEVEL)):
	+$(MAKE) --no-print-directory -f $(FLOW_TOP_MK) TOP_RUN=1 $(patsubst %-$(TOP_LEVEL),%,$@)

.PHONY: $(foreach stage,$(TOP_STAGES),$(stage)-$(TOP_LEVEL))

else

include flow/$(TOP_LEVEL)/config.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
BUILD ?= build
THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
SYNTH_TCL ?= tools/synth.tcl

B := $(BUILD)/$(TOP_LEVEL)
LOGS := $(B)/logs
STAMPS := $(B)/stamps

# Partition views from the partition's own flow
PARTITION_VIEWS ?= $(BUILD)/$(PARTITION)/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/$(PARTITION).lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/$(PARTITION)_ss.lib

# Libraries, standard cells before the partition
vt_tag = $(patsubst %VT,%,$(1))
SC_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# Weakest cells, and scan flops, which scan insertion puts in by hand
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*

export PLATFORM_DIR DESIGN_NAME THREADS SIGNOFF_DIR DONT_USE_CELLS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS
export MACRO_LEFS = $(PARTITION_LEF)
export LIB_FILES_SS = $(call corner_libs,SS) $(PARTITION_LIB)
export FLOW_COMMON = flow/common
export FLOW_SDC = $(SDC_FUNC)
export PLACE_SITE = asap7sc7p5t
FLOW_SETTINGS = CHANNEL_WIDTH STRIP_HEIGHT EDGE_MARGIN SOUTH_MARGIN CORE_MARGIN MACRO_HALO TAPCELL_DISTANCE \
	IO_LAYER_HORIZONTAL IO_LAYER_VERTICAL LINK_BAND_HEIGHT PORT_BAND_HEIGHT CENTRE_WIDTH GATE_BOX_HEIGHT WEST_WIDTH \
	STRAP_PITCH_M5 STRAP_PITCH_M7 STRAP_PITCH_M8 STRAP_PITCH_M9 \
	PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
export $(FLOW_SETTINGS) PATHS_FILE

# Content stamps
# A stamp holds a sum of the stage's scripts, settings and inputs, and is
# rewritten only when that sum changes, so dates alone redo nothing.
SETTINGS_TEXT = $(foreach name,DESIGN_NAME PARTITION VT_FLAVOURS DONT_USE_CELLS $(FLOW_SETTINGS) THREADS,$(name)=$($(name)))
COMMON_INPUTS = $(FLOW_TOP_MK) flow/$(TOP_LEVEL)/config.mk flow/common/read_libraries.tcl \
	$(PARTITION_LEF) $(PARTITION_LIB)

.SECONDEXPANSION:
$(STAMPS)/%.sig: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_TEXT)'; cat $(COMMON_INPUTS) $(inputs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* changed"; fi

FORCE:
.PHONY: FORCE

# One laypnr run: stage name, script, input, output, further settings
define run_laypnr
	@mkdir -p $(LOGS)
	@echo "flow: $(TOP_LEVEL) $(1)"
	$(5) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -h -E "^(floorplan|pins|regions|power|place|report):" $(LOGS)/$(1).log || true
endef

# Synthesis
# The partition is a black box here: its declaration is read, its body is not.
RTL_SOURCES = $(shell grep -v -E '^[[:space:]]*(\#|//|$$)' $(RTL_FILE_LIST)) $(PARTITION_RTL)
inputs_synth = $(SYNTH_TCL) $(SDC_FUNC) $(RTL_FILE_LIST) $(RTL_SOURCES)
$(B)/1_synth.v: $(STAMPS)/synth.sig
	@mkdir -p $(LOGS) $(B)/synth
	@echo "flow: $(TOP_LEVEL) synthesis"
	printf '%s\n' $(RTL_SOURCES) > $(B)/synth/files.f
	rm -rf $(B)/synth/stages
	DESIGN_TOP=$(DESIGN_NAME) RTL_FILE_LIST=$(B)/synth/files.f SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ \
		SYNTH_STAGES=$(B)/synth/stages SYNTH_REPORTS=$(B)/synth LIB_FILES="$(call corner_libs,SS)" \
		SYNTH_BLACKBOXES=$(PARTITION) DONT_USE="$(DONT_USE_CELLS)" RESET_INPUTS="$(RESET_INPUTS)" \
		$(GATESYN) $(SYNTH_TCL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -h -E "FLOW-040|FLOW-046" $(LOGS)/synth.log || true
	@grep -q "^module $(PARTITION)\b" $@ && { echo "synthesis built $(PARTITION) into the top"; exit 1; } || true

# Floorplan, pins and grid
inputs_floorplan = flow/$(TOP_LEVEL)/floorplan.tcl $(B)/1_synth.v
$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan.sig
	$(call run_laypnr,floorplan,flow/$(TOP_LEVEL)/floorplan.tcl,$(B)/1_synth.v,$@)

inputs_pins = flow/$(TOP_LEVEL)/pins.tcl $(B)/2_1_floorplan.odb
$(B)/2_2_pins.odb: $(STAMPS)/pins.sig
	$(call run_laypnr,pins,flow/$(TOP_LEVEL)/pins.tcl,$(B)/2_1_floorplan.odb,$@)

inputs_regions = flow/$(TOP_LEVEL)/regions.tcl $(B)/2_2_pins.odb
$(B)/2_3_regions.odb: $(STAMPS)/regions.sig
	$(call run_laypnr,regions,flow/$(TOP_LEVEL)/regions.tcl,$(B)/2_2_pins.odb,$@)

inputs_power = flow/$(TOP_LEVEL)/power_grid.tcl $(B)/2_3_regions.odb
$(B)/2_4_power.odb: $(STAMPS)/power.sig
	$(call run_laypnr,power,flow/$(TOP_LEVEL)/power_grid.tcl,$(B)/2_3_regions.odb,$@)

# Placement
PLACE_INPUTS = flow/common/read_design.tcl $(SDC_FUNC)
inputs_global_place = flow/common/global_place.tcl $(PLACE_INPUTS) $(B)/2_4_power.odb
$(B)/3_1_global_place.odb: $(STAMPS)/global_place.sig
	$(call run_laypnr,global_place,flow/common/global_place.tcl,$(B)/2_4_power.odb,$@)

inputs_place = flow/$(TOP_LEVEL)/detail_place.tcl $(PLACE_INPUTS) $(B)/3_1_global_place.odb
$(B)/3_2_place.odb: $(STAMPS)/place.sig
	$(call run_laypnr,place,flow/$(TOP_LEVEL)/detail_place.tcl,$(B)/3_1_global_place.odb,$@)

# Placed timing, size and congestion
inputs_report = flow/$(TOP_LEVEL)/report.tcl $(PLACE_INPUTS) $(B)/3_2_place.odb
$(B)/reports/place.txt: $(STAMPS)/report.sig
	@mkdir -p $(B)/reports $(dir $(PATHS_FILE))
	$(call run_laypnr,report,flow/$(TOP_LEVEL)/report.tcl,$(B)/3_2_place.odb,none,REPORTS=$(B)/reports)
	grep -h -E "^report:|GRT-0096|Total" $(LOGS)/report.log > $@

# Layout picture, drawn by OpenROAD from the DEF
inputs_picture = flow/$(TOP_LEVEL)/picture.tcl $(B)/3_2_place.odb
$(B)/$(TOP_LEVEL)_place.png: $(STAMPS)/picture.sig
	@mkdir -p $(LOGS)
	@echo "flow: $(TOP_LEVEL) picture"
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(B)/3_2_place.def STAGE_OUTPUT=$@ \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/$(TOP_LEVEL)/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }

# Early sign-off on the placed DEF
early: $(B)/3_2_place.odb
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS) --early $(B)/3_2_place.def --out $(EARLY_OUT)

# Stage targets
synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
pins: $(B)/2_2_pins.odb
regions: $(B)/2_3_regions.odb
power: $(B)/2_4_power.odb
global_place: $(B)/3_1_global_place.odb
place: $(B)/3_2_place.odb
report: $(B)/reports/place.txt
picture: $(B)/$(TOP_LEVEL)_place.png
.PHONY: $(TOP_STAGES)

endif
