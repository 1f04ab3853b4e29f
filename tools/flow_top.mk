# Flow of the top level

FLOW_TOP_MK := $(lastword $(MAKEFILE_LIST))
TOP_LEVEL = solent_pb
TOP_STAGES = picture_routed synth floorplan pins scan_swap regions power global_place stitch place report picture \
	clock_tree repair global_route route eco fill final views timing gds handoff early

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
THREADS ?= 6

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SYNTH_TCL ?= tools/synth.tcl

B := $(BUILD)/$(TOP_LEVEL)
LOGS := $(B)/logs
STAMPS := $(B)/stamps

# Partition views from the partition's own flow
PARTITION_VIEWS ?= $(BUILD)/$(PARTITION)/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/$(PARTITION).lef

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
export LIB_FILES_SS = $(call corner_libs,SS) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib
export LIB_FILES_TT = $(call corner_libs,TT) $(PARTITION_VIEWS)/$(PARTITION)_tt.lib
export LIB_FILES_FF = $(call corner_libs,FF) $(PARTITION_VIEWS)/$(PARTITION)_ff.lib
export EXTRACT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export NET_LAYERS_TCL = tools/hooks/$(TOP_LEVEL)_net_layers.tcl
export REPAIR_TCL = tools/hooks/$(TOP_LEVEL)_repair.tcl
export FLOW_COMMON = flow/common
export FLOW_SDC = $(SDC_FUNC)
export PLACE_SITE = asap7sc7p5t
FLOW_SETTINGS = CHANNEL_WIDTH STRIP_HEIGHT EDGE_MARGIN SOUTH_MARGIN CORE_MARGIN MACRO_HALO TAPCELL_DISTANCE \
	IO_LAYER_HORIZONTAL IO_LAYER_VERTICAL LINK_BAND_HEIGHT BOUNDARY_BAND_HEIGHT CENTRE_WIDTH WEST_WIDTH \
	STRAP_PITCH_M5 STRAP_PITCH_M7 STRAP_PITCH_M8 STRAP_PITCH_M9 \
	PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	SCAN_CHAINS SCAN_SYNC_FIRST_STAGE CTS_BUF_CELL CTS_MAX_SKEW CTS_MAX_SLEW TOP_GRID_ROWS TOP_GRID_COLUMNS CTS_WIRE_LAYER ROOT_GATE_CELL SPINE_BUF_CELL SPINE_STAGE SPINE_LAYERS SPINE_WIDTH SPINE_SPACING SPINE_OUTER_SPACING \
	PARTITION_INSERTION CLOCK_WIRE_RESISTANCE CLOCK_WIRE_CAPACITANCE \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_SETUP_MARGIN TNS_END_PERCENT FILL_CELLS
export $(FLOW_SETTINGS) PATHS_FILE

# Content stamps
# A stamp holds a sum of the stage's scripts, settings and inputs, and is
# rewritten only when that sum changes, so dates alone redo nothing.
SETTINGS_TEXT = $(foreach name,DESIGN_NAME PARTITION VT_FLAVOURS DONT_USE_CELLS $(FLOW_SETTINGS) CORNERS THREADS,$(name)=$($(name)))
COMMON_INPUTS = $(FLOW_TOP_MK) flow/$(TOP_LEVEL)/config.mk flow/common/read_libraries.tcl \
	$(PARTITION_LEF) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib $(PARTITION_VIEWS)/$(PARTITION)_ff.lib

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
	@start=$$(date +%s); \
	$(5) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "flow: $(TOP_LEVEL) $(1) took $$(( $$(date +%s) - start )) s"
	@grep -h -E "^(floorplan|pins|scan_swap|regions|power|net_layers|stitch|place|report|clock|repair|global_route|route|eco|fill|final|views|timing):" \
		$(LOGS)/$(1).log || true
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

# Floorplan, pins, scan flops, regions and grid
# The flops become scan flops before the regions are drawn, since the swap makes each one anew.
inputs_floorplan = flow/$(TOP_LEVEL)/floorplan.tcl $(B)/1_synth.v
$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan.sig
	$(call run_laypnr,floorplan,flow/$(TOP_LEVEL)/floorplan.tcl,$(B)/1_synth.v,$@)

inputs_pins = flow/$(TOP_LEVEL)/pins.tcl $(B)/2_1_floorplan.odb
$(B)/2_2_pins.odb: $(STAMPS)/pins.sig
	$(call run_laypnr,pins,flow/$(TOP_LEVEL)/pins.tcl,$(B)/2_1_floorplan.odb,$@)

inputs_scan_swap = flow/common/scan_swap.tcl $(B)/2_2_pins.odb
$(B)/2_3_scan_swap.odb: $(STAMPS)/scan_swap.sig
	$(call run_laypnr,scan_swap,flow/common/scan_swap.tcl,$(B)/2_2_pins.odb,$@)

inputs_regions = flow/$(TOP_LEVEL)/regions.tcl $(B)/2_3_scan_swap.odb
$(B)/2_4_regions.odb: $(STAMPS)/regions.sig
	$(call run_laypnr,regions,flow/$(TOP_LEVEL)/regions.tcl,$(B)/2_3_scan_swap.odb,$@)

inputs_power = flow/$(TOP_LEVEL)/power_grid.tcl $(B)/2_4_regions.odb
$(B)/2_5_power.odb: $(STAMPS)/power.sig
	$(call run_laypnr,power,flow/$(TOP_LEVEL)/power_grid.tcl,$(B)/2_4_regions.odb,$@)

# Placement and chains
PLACE_INPUTS = flow/common/read_design.tcl flow/$(TOP_LEVEL)/scan_enable.tcl $(REPAIR_TCL) $(SDC_FUNC)
inputs_global_place = flow/$(TOP_LEVEL)/global_place.tcl $(PLACE_INPUTS) $(B)/2_5_power.odb
$(B)/3_1_global_place.odb: $(STAMPS)/global_place.sig
	$(call run_laypnr,global_place,flow/$(TOP_LEVEL)/global_place.tcl,$(B)/2_5_power.odb,$@)

inputs_stitch = flow/$(TOP_LEVEL)/scan_stitch.tcl $(PLACE_INPUTS) $(B)/3_1_global_place.odb
$(B)/3_2_stitch.odb: $(STAMPS)/stitch.sig
	$(call run_laypnr,stitch,flow/$(TOP_LEVEL)/scan_stitch.tcl,$(B)/3_1_global_place.odb,$@)

inputs_place = flow/$(TOP_LEVEL)/detail_place.tcl $(NET_LAYERS_TCL) $(PLACE_INPUTS) $(B)/3_2_stitch.odb
$(B)/3_3_place.odb: $(STAMPS)/place.sig
	$(call run_laypnr,place,flow/$(TOP_LEVEL)/detail_place.tcl,$(B)/3_2_stitch.odb,$@)

# Placed timing, size and congestion
inputs_report = flow/$(TOP_LEVEL)/report.tcl $(NET_LAYERS_TCL) $(PLACE_INPUTS) $(B)/3_3_place.odb
$(B)/reports/place.txt: $(STAMPS)/report.sig
	@mkdir -p $(B)/reports $(dir $(PATHS_FILE))
	$(call run_laypnr,report,flow/$(TOP_LEVEL)/report.tcl,$(B)/3_3_place.odb,none,REPORTS=$(B)/reports)
	grep -h -E "^report:|GRT-0096|GRT-9038|Total" $(LOGS)/report.log > $@

# Layout picture, drawn by OpenROAD from the DEF
inputs_picture = flow/$(TOP_LEVEL)/picture.tcl $(B)/3_3_place.odb
$(B)/$(TOP_LEVEL)_place.png: $(STAMPS)/picture.sig
	@mkdir -p $(LOGS)
	@echo "flow: $(TOP_LEVEL) picture"
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(B)/3_3_place.def STAGE_OUTPUT=$@ \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/$(TOP_LEVEL)/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }

# Clock tree, then repair of setup and hold at the slow and fast corners
TREE_INPUTS = $(PLACE_INPUTS) flow/common/tree_sdc.tcl
inputs_clock_tree = flow/$(TOP_LEVEL)/clock_tree.tcl $(TREE_INPUTS) $(B)/3_3_place.odb
$(B)/4_1_cts.odb: $(STAMPS)/clock_tree.sig
	$(call run_laypnr,clock_tree,flow/$(TOP_LEVEL)/clock_tree.tcl,$(B)/3_3_place.odb,$@)

inputs_repair = flow/$(TOP_LEVEL)/timing_repair.tcl $(TREE_INPUTS) $(B)/4_1_cts.odb
$(B)/4_2_repair.odb: $(STAMPS)/repair.sig
	$(call run_laypnr,repair,flow/$(TOP_LEVEL)/timing_repair.tcl,$(B)/4_1_cts.odb,$@,CORNERS="$(CORNERS)")

# Routing
# The global route stops on overflow, so that detailed routing starts only from a route that fits.
inputs_global_route = flow/$(TOP_LEVEL)/global_route.tcl $(NET_LAYERS_TCL) $(TREE_INPUTS) $(B)/4_2_repair.odb
$(B)/5_1_grt.odb: $(STAMPS)/global_route.sig
	@mkdir -p $(B)/reports
	$(call run_laypnr,global_route,flow/$(TOP_LEVEL)/global_route.tcl,$(B)/4_2_repair.odb,$@,CORNERS="$(CORNERS)" REPORTS=$(B)/reports)

inputs_route = flow/common/detail_route.tcl $(TREE_INPUTS) $(B)/5_1_grt.odb
$(B)/5_2_route.odb: $(STAMPS)/route.sig
	$(call run_laypnr,route,flow/common/detail_route.tcl,$(B)/5_1_grt.odb,$@,REPORTS=$(B)/reports)

# Last repairs on the routed database, from sign-off's parasitics
# Each round extracts the layout as sign-off does, in OpenROAD from the DEF, and
# repairs what misses on those parasitics. A round that finds nothing to repair
# ends the stage; four rounds at most.
ECO_ROUNDS ?= 4
inputs_eco = flow/common/extract.tcl flow/common/cut_resistance.tcl flow/$(TOP_LEVEL)/route_eco.tcl $(TREE_INPUTS) $(B)/5_2_route.odb
$(B)/5_3_eco.odb: $(STAMPS)/eco.sig
	@mkdir -p $(LOGS)
	cp $(B)/5_2_route.odb $(B)/eco_0.odb
	cp $(B)/5_2_route.def $(B)/eco_0.def
	@start=$$(date +%s); last=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  previous=$$((round - 1)); \
	  echo "flow: $(TOP_LEVEL) eco round $$round"; \
	  STAGE_INPUT=$(B)/eco_$$previous.def STAGE_OUTPUT=$(B)/eco_$$previous.spef \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $(LOGS)/eco_extract_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_extract_$$round.log; exit 1; }; \
	  CORNERS="$(CORNERS)" REPORTS=$(B)/reports STAGE_SPEF=$(B)/eco_$$previous.spef \
	  STAGE_INPUT=$(B)/eco_$$previous.odb STAGE_OUTPUT=$(B)/eco_$$round.odb \
	    $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/$(TOP_LEVEL)/route_eco.tcl > $(LOGS)/eco_$$round.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_$$round.log; exit 1; }; \
	  grep -h "^eco:" $(LOGS)/eco_$$round.log; \
	  last=$$round; \
	  if grep -q "^eco: nothing to repair" $(LOGS)/eco_$$round.log; then break; fi; \
	done; \
	cp $(B)/eco_$$last.odb $@; \
	cp $(B)/eco_$$last.def $(basename $@).def; \
	cp $(B)/eco_$$((last - 1)).spef $(B)/5_2_route.spef; \
	echo "flow: $(TOP_LEVEL) eco took $$(( $$(date +%s) - start )) s in $$last rounds"

inputs_fill = flow/common/fill.tcl $(B)/5_3_eco.odb
$(B)/5_4_fill.odb: $(STAMPS)/fill.sig
	$(call run_laypnr,fill,flow/common/fill.tcl,$(B)/5_3_eco.odb,$@,FILL_CELLS="$(FILL_CELLS)")

# Final database, DEF and netlist
inputs_final = flow/common/final.tcl $(B)/5_4_fill.odb
$(B)/6_final.odb: $(STAMPS)/final.sig
	$(call run_laypnr,final,flow/common/final.tcl,$(B)/5_4_fill.odb,$@)

# Views for the level above: abstract, and parasitics and a timing view for each corner, each corner
# in a session of its own, from an SDC without driving cells
VIEW_CORNERS = SS TT FF
$(B)/views/$(DESIGN_NAME).sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
inputs_views = flow/common/views.tcl flow/common/extract.tcl flow/common/cut_resistance.tcl \
	$(B)/views/$(DESIGN_NAME).sdc $(B)/6_final.odb
VIEWS_SPEF = $(B)/views/$(DESIGN_NAME).spef
$(B)/views/$(DESIGN_NAME).lef: $(STAMPS)/views.sig
	@mkdir -p $(LOGS) $(B)/views
	STAGE_INPUT=$(B)/6_final.def STAGE_OUTPUT=$(VIEWS_SPEF) \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $(LOGS)/views_extract.log 2>&1 \
		|| { tail -20 $(LOGS)/views_extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		echo "flow: $(TOP_LEVEL) views $$corner"; \
		start=$$(date +%s); \
		VIEWS_SPEF=$(VIEWS_SPEF) CORNER=$$corner FLOW_SDC=$(B)/views/$(DESIGN_NAME).sdc VIEWS=$(B)/views STAGE_INPUT=$(B)/6_final.odb \
			$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
		echo "flow: $(TOP_LEVEL) views $$corner took $$(( $$(date +%s) - start )) s"; \
		grep -h "^views:" $(LOGS)/views_$$corner.log; \
	done

# Routed timing at the slow and fast corners, from each corner's parasitics
inputs_timing = flow/common/final_timing.tcl $(TREE_INPUTS) $(B)/6_final.v $(foreach corner,ss ff,$(B)/views/$(DESIGN_NAME)_$(corner).spef)
$(B)/reports/final_timing.rpt: $(STAMPS)/timing.sig
	@mkdir -p $(B)/reports
	$(call run_laypnr,timing,flow/common/final_timing.tcl,$(B)/6_final.odb,none,CORNERS="$(CORNERS)" \
		REPORTS=$(B)/reports SPEF_STEM=$(B)/views/$(DESIGN_NAME))

# Routed layout picture, drawn by OpenROAD from the final DEF
$(B)/$(DESIGN_NAME)_routed.png: flow/common/picture_routed.tcl $(B)/6_final.odb
	@echo "flow: $(TOP_LEVEL) routed picture"
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1600 STAGE_INPUT=$(B)/6_final.def STAGE_OUTPUT=$@ \
		$(OPENROAD) -exit -no_splash -threads 1 flow/common/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_routed.log; exit 1; }
picture_routed: $(B)/$(DESIGN_NAME)_routed.png

# GDS, merged by KLayout with the kit's cell layouts and the partition's own GDS
# The partition's SRAMs have no layout in the kit and stay empty cells.
PARTITION_GDS ?= $(BUILD)/$(PARTITION)/6_final.gds
GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(PARTITION_GDS)
inputs_gds = flow/common/stream_gds.py $(B)/6_final.odb $(PARTITION_GDS)
$(B)/6_final.gds: $(STAMPS)/gds.sig
	@echo "flow: $(TOP_LEVEL) gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(B)/6_final.def -rd out=$@ -rd top=$(DESIGN_NAME) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
		-rd cell_gds="$(GDS_CELLS)" -rd empty='$(GDS_ALLOW_EMPTY)' -r flow/common/stream_gds.py > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }; \
	echo "flow: $(TOP_LEVEL) gds took $$(( $$(date +%s) - start )) s"
	@grep -h "^stream_gds:" $(LOGS)/gds.log

# Hand-off: views, netlist, parasitics, constraints and GDS side by side
$(B)/views/$(DESIGN_NAME).gds: $(B)/6_final.gds $(B)/views/$(DESIGN_NAME).lef
	cp $(B)/6_final.v $(B)/views/$(DESIGN_NAME).v
	cp $(B)/6_final.gds $@
	@ls -l $(B)/views

# Early sign-off on the placed DEF
early: $(B)/3_3_place.odb
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(THREADS) --early $(B)/3_3_place.def --out $(EARLY_OUT)

# Stage targets
synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
pins: $(B)/2_2_pins.odb
scan_swap: $(B)/2_3_scan_swap.odb
regions: $(B)/2_4_regions.odb
power: $(B)/2_5_power.odb
global_place: $(B)/3_1_global_place.odb
stitch: $(B)/3_2_stitch.odb
place: $(B)/3_3_place.odb
report: $(B)/reports/place.txt
picture: $(B)/$(TOP_LEVEL)_place.png
clock_tree: $(B)/4_1_cts.odb
repair: $(B)/4_2_repair.odb
global_route: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
eco: $(B)/5_3_eco.odb
fill: $(B)/5_4_fill.odb
final: $(B)/6_final.odb
views: $(B)/views/$(DESIGN_NAME).lef
timing: $(B)/reports/final_timing.rpt
gds: $(B)/6_final.gds
handoff: $(B)/views/$(DESIGN_NAME).gds timing
.PHONY: $(TOP_STAGES)

endif
