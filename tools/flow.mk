# Flow of each hardened level

FLOW_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
BUILD ?= build
# The partition signed off was built at four threads, and a run repeats exactly only at its own
# thread count.
THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
KLAYOUT ?= klayout

FLOW_STAGES = picture_routed synth floorplan scan_swap macros pins power stitch global_place detail_place \
	clock_tree repair report picture place global_route route eco fill final views timing gds handoff \
	flow equivalence early

ifndef LEVEL

FLOW_LEVELS ?= pb_port

define level_targets
$(foreach stage,$(FLOW_STAGES),$(stage)-$(1)):
	+$$(MAKE) --no-print-directory -f $(FLOW_MK) LEVEL=$(1) $$(patsubst %-$(1),%,$$@)
.PHONY: $(foreach stage,$(FLOW_STAGES),$(stage)-$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

# The check of floorplan and scan targets, and its bad case
check-floorplan-pb_port: place-pb_port
	$(LAYPNR) -exit -threads 1 -no_splash scripts/check_floorplan.tcl

check-floorplan-bad:
	! env CHECK_SETTINGS=tests/cases/floorplan_bad/config.mk CHECK_DEF=tests/cases/floorplan_bad/pb_port.def \
		$(LAYPNR) -exit -threads 1 -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-pb_port check-floorplan-bad

else

include flow/$(LEVEL)/config.mk

B := $(BUILD)/$(LEVEL)
LOGS := $(B)/logs
STAMPS := $(B)/stamps

# Libraries, standard cells before macros
vt_tag = $(patsubst %VT,%,$(1))
SC_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS = $(MACRO_NAMES:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(MACRO_LIBS)

export PLATFORM_DIR DESIGN_NAME THREADS SIGNOFF_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS MACRO_LEFS DONT_USE_CELLS
export LIB_FILES_SS = $(call corner_libs,SS)
export LIB_FILES_TT = $(call corner_libs,TT)
export LIB_FILES_FF = $(call corner_libs,FF)
export FLOW_COMMON = flow/common
export PLACE_SITE = asap7sc7p5t
export FLOW_SDC = $(SDC_FUNC)
export EXTRACT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CORE_UTILIZATION CORE_ROWS CORE_MARGIN FLOORPLAN_LIMITS_TCL MACRO_HALO PIN_CHANNEL PDN_TCL TAPCELL_DISTANCE \
	SCAN_CHAINS SCAN_SYNC_FIRST_STAGE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT CTS_BUF_CELL CTS_WIRE_LAYER LINK_RAM_PATTERN RESET_INPUTS \
	FILL_CELLS

# Content stamps
# A stamp holds a sum of the stage's scripts, settings and input, and is
# rewritten only when that sum changes, so dates alone redo nothing.
SETTINGS_TEXT = $(foreach name,DESIGN_NAME VT_FLAVOURS DONT_USE_CELLS CORE_UTILIZATION CORE_ROWS CORE_MARGIN MACRO_HALO \
	PIN_CHANNEL TAPCELL_DISTANCE SCAN_CHAINS SCAN_SYNC_FIRST_STAGE PLACE_DENSITY MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT \
	CTS_BUF_CELL CTS_WIRE_LAYER CORNERS FILL_CELLS GDS_ALLOW_EMPTY THREADS PLATFORM_DIR,$(name)=$($(name)))
COMMON_INPUTS = flow/$(LEVEL)/config.mk flow/common/read_libraries.tcl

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
	@echo "flow: $(LEVEL) $(1)"
	start=$$(date +%s); \
	$(5) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "flow: $(LEVEL) $(1) took $$(( $$(date +%s) - start )) s"
	@grep -h -E "^(floorplan|macros|pins|power|scan_|stitch|place|clock|repair|report|global_route|route|eco|fill|final|timing):" \
		$(LOGS)/$(1).log || true
endef

# Synthesis
# The RTL is copied first, so that synthesis and the equivalence check's
# reference read the same text while the sources keep changing.
RTL_COPY = $(B)/synth/rtl
inputs_synth = tools/synth.tcl $(SDC_FUNC) $(RTL_FILE_LIST) $(shell grep -v -E '^[[:space:]]*(\#|//|$$)' $(RTL_FILE_LIST))
$(B)/1_synth.v: $(STAMPS)/synth.sig
	@mkdir -p $(LOGS) $(B)/synth
	@echo "flow: $(LEVEL) synthesis"
	@date +%s > $(LOGS)/synth.start
	rm -rf $(B)/synth/stages $(RTL_COPY)
	mkdir -p $(RTL_COPY)
	grep -v -E '^[[:space:]]*(#|//|$$)' $(RTL_FILE_LIST) > $(RTL_COPY)/files.list
	tar cf - -T $(RTL_COPY)/files.list | tar xf - -C $(RTL_COPY)
	sed -e 's#^#$(RTL_COPY)/#' $(RTL_COPY)/files.list > $(RTL_COPY)/files.f
	DESIGN_TOP=$(DESIGN_NAME) RTL_FILE_LIST=$(RTL_COPY)/files.f SYNTH_SDC=$(SDC_FUNC) SYNTH_NETLIST=$@ \
		SYNTH_STAGES=$(B)/synth/stages SYNTH_REPORTS=$(B)/synth LIB_FILES="$(LIB_FILES_SS)" \
		DONT_USE="$(DONT_USE_CELLS)" RESET_INPUTS="$(RESET_INPUTS)" $(GATESYN) tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
		|| { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -h -E "FLOW-040|FLOW-046" $(LOGS)/synth.log || true
	@echo "flow: $(LEVEL) synthesis took $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s"

# Floorplan, scan swap, macros, pins, taps and grid
inputs_floorplan = flow/common/floorplan.tcl $(FLOORPLAN_LIMITS_TCL) $(B)/1_synth.v
$(B)/2_1_floorplan.odb: $(STAMPS)/floorplan.sig
	$(call run_laypnr,floorplan,flow/common/floorplan.tcl,$(B)/1_synth.v,$@)

inputs_scan_swap = flow/common/scan_swap.tcl $(B)/2_1_floorplan.odb
$(B)/2_2_scan_swap.odb: $(STAMPS)/scan_swap.sig
	$(call run_laypnr,scan_swap,flow/common/scan_swap.tcl,$(B)/2_1_floorplan.odb,$@)

inputs_macros = $(MACRO_PLACEMENT_TCL) $(B)/2_2_scan_swap.odb
$(B)/2_3_macros.odb: $(STAMPS)/macros.sig
	$(call run_laypnr,macros,$(MACRO_PLACEMENT_TCL),$(B)/2_2_scan_swap.odb,$@)

inputs_pins = $(PIN_PLACEMENT_TCL) $(B)/2_3_macros.odb
$(B)/2_4_pins.odb: $(STAMPS)/pins.sig
	$(call run_laypnr,pins,$(PIN_PLACEMENT_TCL),$(B)/2_3_macros.odb,$@)

inputs_power = flow/common/power.tcl $(PDN_TCL) $(B)/2_4_pins.odb
$(B)/2_5_power.odb: $(STAMPS)/power.sig
	$(call run_laypnr,power,flow/common/power.tcl,$(B)/2_4_pins.odb,$@)

# Placement
PLACE_INPUTS = flow/common/read_design.tcl $(SDC_FUNC)
inputs_stitch = flow/common/scan_stitch.tcl $(PLACE_INPUTS) $(B)/2_5_power.odb
$(B)/3_1_stitch.odb: $(STAMPS)/stitch.sig
	$(call run_laypnr,stitch,flow/common/scan_stitch.tcl,$(B)/2_5_power.odb,$@)

inputs_global_place = flow/common/global_place.tcl $(PLACE_INPUTS) $(B)/3_1_stitch.odb
$(B)/3_2_global_place.odb: $(STAMPS)/global_place.sig
	$(call run_laypnr,global_place,flow/common/global_place.tcl,$(B)/3_1_stitch.odb,$@)

inputs_detail_place = flow/common/detail_place.tcl $(PLACE_INPUTS) $(B)/3_2_global_place.odb
$(B)/3_3_place.odb: $(STAMPS)/detail_place.sig
	$(call run_laypnr,detail_place,flow/common/detail_place.tcl,$(B)/3_2_global_place.odb,$@)

# Clock tree, then repair of setup and hold at the slow and fast corners
inputs_clock_tree = flow/common/clock_tree.tcl flow/common/tree_sdc.tcl $(PLACE_INPUTS) $(B)/3_3_place.odb
$(B)/4_cts.odb: $(STAMPS)/clock_tree.sig
	$(call run_laypnr,clock_tree,flow/common/clock_tree.tcl,$(B)/3_3_place.odb,$@)

TREE_INPUTS = $(PLACE_INPUTS) flow/common/tree_sdc.tcl
inputs_repair = flow/common/timing_repair.tcl $(TREE_INPUTS) $(B)/4_cts.odb
$(B)/4_2_repair.odb: $(STAMPS)/repair.sig
	$(call run_laypnr,repair,flow/common/timing_repair.tcl,$(B)/4_cts.odb,$@,CORNERS="$(CORNERS)")

# Reports of the repaired placement
inputs_report = flow/common/report.tcl $(PLACE_INPUTS) $(B)/4_2_repair.odb
$(B)/reports/timing.rpt: $(STAMPS)/report.sig
	@mkdir -p $(B)/reports
	$(call run_laypnr,report,flow/common/report.tcl,$(B)/4_2_repair.odb,none,REPORTS=$(B)/reports PATHS_FILE=$(PATHS_FILE))

# Routing
# The global route stops on overflow, so that detailed routing starts only
# from a route that fits.
inputs_global_route = flow/common/global_route.tcl $(TREE_INPUTS) $(B)/4_2_repair.odb
$(B)/5_1_grt.odb: $(STAMPS)/global_route.sig
	@mkdir -p $(B)/reports
	$(call run_laypnr,global_route,flow/common/global_route.tcl,$(B)/4_2_repair.odb,$@,CORNERS="$(CORNERS)" REPORTS=$(B)/reports)

inputs_route = flow/common/detail_route.tcl $(TREE_INPUTS) $(B)/5_1_grt.odb
$(B)/5_2_route.odb: $(STAMPS)/route.sig
	$(call run_laypnr,route,flow/common/detail_route.tcl,$(B)/5_1_grt.odb,$@,REPORTS=$(B)/reports)

# Last repairs on the routed database, from extracted parasitics
inputs_eco = flow/common/extract.tcl flow/common/cut_resistance.tcl flow/common/route_eco.tcl $(TREE_INPUTS) $(B)/5_2_route.odb
$(B)/5_3_eco.odb: $(STAMPS)/eco.sig
	@echo "flow: $(LEVEL) eco_extract"
	STAGE_INPUT=$(B)/5_2_route.def STAGE_OUTPUT=$(B)/5_2_route.spef \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $(LOGS)/eco_extract.log 2>&1 \
		|| { tail -20 $(LOGS)/eco_extract.log; exit 1; }
	$(call run_laypnr,eco,flow/common/route_eco.tcl,$(B)/5_2_route.odb,$@,CORNERS="$(CORNERS)" \
		REPORTS=$(B)/reports STAGE_SPEF=$(B)/5_2_route.spef)

inputs_fill = flow/common/fill.tcl $(B)/5_3_eco.odb
$(B)/5_4_fill.odb: $(STAMPS)/fill.sig
	$(call run_laypnr,fill,flow/common/fill.tcl,$(B)/5_3_eco.odb,$@,FILL_CELLS="$(FILL_CELLS)")

# Final database, DEF and netlist
inputs_final = flow/common/final.tcl $(B)/5_4_fill.odb
$(B)/6_final.odb: $(STAMPS)/final.sig
	$(call run_laypnr,final,flow/common/final.tcl,$(B)/5_4_fill.odb,$@)

# Views for the level above: abstract, and parasitics and a timing view for
# each corner, each corner in a session of its own, from an SDC without
# driving cells. VIEW_SOURCE=4_2_repair gives early views from placement.
VIEW_CORNERS = SS TT FF
VIEW_SOURCE ?= 6_final
$(B)/views/$(DESIGN_NAME).sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
inputs_views = flow/common/views.tcl flow/common/extract.tcl flow/common/cut_resistance.tcl \
	$(B)/views/$(DESIGN_NAME).sdc $(B)/$(VIEW_SOURCE).odb
VIEWS_SPEF = $(B)/views/$(DESIGN_NAME).spef
$(B)/views/$(DESIGN_NAME).lef: $(STAMPS)/views.sig
	@mkdir -p $(LOGS) $(B)/views
	$(if $(filter 6_final,$(VIEW_SOURCE)),STAGE_INPUT=$(B)/6_final.def STAGE_OUTPUT=$(VIEWS_SPEF) \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/extract.tcl > $(LOGS)/views_extract.log 2>&1 \
		|| { tail -20 $(LOGS)/views_extract.log; exit 1; },true)
	for corner in $(VIEW_CORNERS); do \
		echo "flow: $(LEVEL) views $$corner"; \
		start=$$(date +%s); \
		$(if $(filter 6_final,$(VIEW_SOURCE)),VIEWS_SPEF=$(VIEWS_SPEF)) CORNER=$$corner \
			FLOW_SDC=$(B)/views/$(DESIGN_NAME).sdc VIEWS=$(B)/views STAGE_INPUT=$(B)/$(VIEW_SOURCE).odb \
			$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
		echo "flow: $(LEVEL) views $$corner took $$(( $$(date +%s) - start )) s"; \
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
	@echo "flow: $(LEVEL) routed picture"
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 STAGE_INPUT=$(B)/6_final.def STAGE_OUTPUT=$@ \
		$(OPENROAD) -exit -no_splash -threads 1 flow/common/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_routed.log; exit 1; }
picture_routed: $(B)/$(DESIGN_NAME)_routed.png

# GDS, merged by KLayout with the kit's cell layouts
GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
inputs_gds = flow/common/stream_gds.py $(B)/6_final.odb
$(B)/6_final.gds: $(STAMPS)/gds.sig
	@echo "flow: $(LEVEL) gds"
	start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(B)/6_final.def -rd out=$@ -rd top=$(DESIGN_NAME) \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
		-rd cell_gds="$(GDS_CELLS)" -rd empty='$(GDS_ALLOW_EMPTY)' -r flow/common/stream_gds.py > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }; \
	echo "flow: $(LEVEL) gds took $$(( $$(date +%s) - start )) s"
	@grep -h "^stream_gds:" $(LOGS)/gds.log

# Hand-off: views, netlist, parasitics, constraints and GDS side by side
$(B)/views/$(DESIGN_NAME).gds: $(B)/6_final.gds $(B)/views/$(DESIGN_NAME).lef
	cp $(B)/6_final.v $(B)/views/$(DESIGN_NAME).v
	cp $(B)/6_final.gds $@
	@ls -l $(B)/views

# Layout picture, drawn by OpenROAD from the DEF
inputs_picture = flow/common/picture.tcl $(B)/4_2_repair.odb
$(B)/$(DESIGN_NAME)_place.png: $(STAMPS)/picture.sig
	@echo "flow: $(LEVEL) picture"
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(B)/4_2_repair.def STAGE_OUTPUT=$@ \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -20 $(LOGS)/picture.log; exit 1; }

# Equivalence of the routed netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
# An x of the reference is taken as any value, as synthesis takes it. With
# NUM_CLASSES below eight the 3-bit queue index reads the queue tables past
# the last queue, where the reference holds x. CLASS_MAP and the enqueue
# clamp every queue to NUM_CLASSES - 1, so those reads are never used.
EQ_DIR = $(realpath $(BUILD))/$(LEVEL)/eqcheck
EQ_SOURCE = 6_final
EQ_THREADS ?= $(THREADS)
comma := ,
space := $(subst ,, )
inputs_eqcheck = $(FLOW_MK) $(B)/$(EQ_SOURCE).odb $(B)/1_synth.v
$(B)/eqcheck/result.txt: $(STAMPS)/eqcheck.sig
	@echo "flow: $(LEVEL) eqcheck of $(EQ_SOURCE)"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in $(LOGS)
	STAGE_INPUT=$(B)/$(EQ_SOURCE).odb STAGE_OUTPUT=$(EQ_DIR)/in/net.v REMOVE_PORTS=scan_out* \
		$(LAYPNR) -exit -no_splash flow/common/write_netlist.tcl > $(LOGS)/eqcheck_netlist.log 2>&1 \
		|| { tail -20 $(LOGS)/eqcheck_netlist.log; exit 1; }
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES_SS),--lib $(lib)) \
		--remove-port scan_out -f $(RTL_COPY)/files.f -o $(EQ_DIR)/in/ref.v > $(LOGS)/eqcheck_ref.log 2>&1 \
		|| { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	cp -r $(B)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' "input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_NAME)'" \
		"verilog_design2_top: '$(DESIGN_NAME)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES_SS),'$(lib)')))]" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" \
		"clock: ['core_clk']" "constants: {scan_en: 0}" "hints: ['in/stages']" \
		"threads: $(EQ_THREADS)" "budget_wall_s: 300" > $(EQ_DIR)/job.yaml
	start=$$(date +%s); \
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > result.log 2>&1; echo "exit $$?" > status.txt; \
	echo "flow: $(LEVEL) eqcheck took $$(( $$(date +%s) - start )) s"
	@tail -5 $(EQ_DIR)/result.log; cat $(EQ_DIR)/status.txt
	@grep -q "exit 0" $(EQ_DIR)/status.txt
	cp $(EQ_DIR)/status.txt $@

# Early sign-off on the placed DEF
early: $(B)/3_3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/3_3_place.def --out $(EARLY_OUT)

# Stage targets
synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
scan_swap: $(B)/2_2_scan_swap.odb
macros: $(B)/2_3_macros.odb
pins: $(B)/2_4_pins.odb
power: $(B)/2_5_power.odb
stitch: $(B)/3_1_stitch.odb
global_place: $(B)/3_2_global_place.odb
detail_place: $(B)/3_3_place.odb
place: detail_place
clock_tree: $(B)/4_cts.odb
repair: $(B)/4_2_repair.odb
report: $(B)/reports/timing.rpt
picture: $(B)/$(DESIGN_NAME)_place.png
global_route: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
eco: $(B)/5_3_eco.odb
fill: $(B)/5_4_fill.odb
final: $(B)/6_final.odb
views: $(B)/views/$(DESIGN_NAME).lef
timing: $(B)/reports/final_timing.rpt
gds: $(B)/6_final.gds
handoff: $(B)/views/$(DESIGN_NAME).gds timing
equivalence: $(B)/eqcheck/result.txt
flow: repair report picture handoff
.PHONY: $(FLOW_STAGES)

endif
