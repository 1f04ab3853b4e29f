# Allocator reservation ECO on the routed kit-update top

ALLOC_DIR ?= build/alloc
ALLOC_SRC ?= $(ALLOC_DIR)/src
ALLOC_TOP = $(ALLOC_DIR)/solent_pb
ALLOC_SHELL = $(ALLOC_DIR)/shell
ALLOC_THREADS ?= 4
ALLOC_GATESYN ?= gatesyn
ALLOC_EQCHECK ?= eqcheck
ALLOC_LAYPNR ?= laypnr

include eco/alloc/config.mk

# Libraries of the updated kit at SS, with its banned cells barred
ALLOC_VT_FLAVOURS = RVT LVT
alloc_libs = $(foreach vt,$(ALLOC_VT_FLAVOURS),$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,build/kit/lib/asap7sc7p5t_$(group).lib))
alloc_comma := ,
alloc_space := $(subst ,, )
ALLOC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
	$$(sed -e 's/\#.*//' $(BANNED_CELLS))

# Content of the patched RTL, renewed only when it changes, so that a change
# of the bench alone leaves synthesis and layout as they are
$(ALLOC_DIR)/rtl.sum: $(ALLOC_SRC)/.patched
	@cd $(ALLOC_SRC) && find rtl -type f | sort | xargs sha256sum > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "alloc: patched RTL changed"; fi

# Synthesize the patched top as the reference of the ECO
# The partition is a black box, as in the top's own synthesis.
$(ALLOC_TOP)/1_synth.v: $(ALLOC_DIR)/rtl.sum $(BANNED_CELLS) tools/synth.tcl constraints/solent_pb.func.sdc tools/alloc.mk
	@mkdir -p $(ALLOC_TOP)/synth $(ALLOC_TOP)/logs
	@echo "alloc: synthesis of the patched top"
	rm -rf $(ALLOC_TOP)/synth/stages
	{ grep -v -E '^[[:space:]]*(#|//|$$)' $(ALLOC_SRC)/rtl/top/files.f; echo rtl/port/pb_port.sv; } \
		| sed -e 's#^#$(ALLOC_SRC)/#' > $(ALLOC_TOP)/synth/files.f
	DESIGN_TOP=solent_pb RTL_FILE_LIST=$(ALLOC_TOP)/synth/files.f SYNTH_SDC=constraints/solent_pb.func.sdc \
		SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(ALLOC_TOP)/synth/stages SYNTH_REPORTS=$(ALLOC_TOP)/synth \
		SIGNOFF_DIR=/opt/signoff THREADS=$(ALLOC_THREADS) SYNTH_BLACKBOXES=pb_port LIB_FILES="$(alloc_libs)" \
		DONT_USE="$(ALLOC_DONT_USE)" RESET_INPUTS="core_rst_n reg_rst_n" \
		$(ALLOC_GATESYN) tools/synth.tcl > $(ALLOC_TOP)/logs/synth.log 2>&1 || { tail -20 $(ALLOC_TOP)/logs/synth.log; exit 1; }
	mv $@.tmp $@
	@cat $(ALLOC_TOP)/synth/wns.rpt

# Synthesize the reservation shell alone, and list its cells for the patch
$(ALLOC_SHELL)/cells.tcl: $(ALLOC_DIR)/rtl.sum $(BANNED_CELLS) tools/synth.tcl eco/alloc/pbt_reserve_eco.sv \
		eco/alloc/reserve.sdc eco/alloc/netlist_to_tcl.py tools/alloc.mk
	@mkdir -p $(ALLOC_SHELL)
	@echo "alloc: synthesis of the reservation shell"
	age_limit=$$(sed -n 's/.*parameter int AGE_LIMIT *= *\([0-9][0-9]*\).*/\1/p' $(ALLOC_SRC)/rtl/top/pbt_alloc.sv); \
		[ -n "$$age_limit" ] || { echo "alloc: no AGE_LIMIT in the patched allocator"; exit 1; }; \
		echo "alloc: AGE_LIMIT $$age_limit"; \
		sed -e "s/parameter int AGE_LIMIT = [0-9]*/parameter int AGE_LIMIT = $$age_limit/" eco/alloc/pbt_reserve_eco.sv \
		> $(ALLOC_SHELL)/pbt_reserve_eco.sv
	printf '%s\n' $(ALLOC_SRC)/rtl/top/pbt_reserve.sv $(ALLOC_SHELL)/pbt_reserve_eco.sv > $(ALLOC_SHELL)/files.f
	DESIGN_TOP=pbt_reserve_eco RTL_FILE_LIST=$(ALLOC_SHELL)/files.f SYNTH_SDC=eco/alloc/reserve.sdc \
		SYNTH_NETLIST=$(ALLOC_SHELL)/shell.v SYNTH_STAGES=$(ALLOC_SHELL)/stages SYNTH_REPORTS=$(ALLOC_SHELL) \
		SIGNOFF_DIR=/opt/signoff THREADS=$(ALLOC_THREADS) LIB_FILES="$(alloc_libs)" DONT_USE="$(ALLOC_DONT_USE)" \
		$(ALLOC_GATESYN) tools/synth.tcl > $(ALLOC_SHELL)/synth.log 2>&1 || { tail -20 $(ALLOC_SHELL)/synth.log; exit 1; }
	@cat $(ALLOC_SHELL)/wns.rpt
	python3 eco/alloc/netlist_to_tcl.py --netlist $(ALLOC_SHELL)/shell.v --module pbt_reserve_eco --out $@

# The kit-update ECO's stages, with the patch in place of the replacement
# of banned cells, starting from the routed kit-update top. The spine's taps
# keep the kit-update ECO's tuning, so setup is repaired without that step.
ALLOC_ECO = $(MAKE) --no-print-directory -f tools/eco.mk ECO_LEVEL=solent_pb ECO_BUILD=$(ALLOC_DIR) \
	TOP_FROZEN=build/eco/solent_pb PARTITION_ECO=build/eco/pb_port FROZEN_PARTITION_VIEWS=build/eco/pb_port/views \
	FROZEN_KIT='$$(UPDATED_KIT)' ECO_EDIT_TCL=eco/alloc/patch.tcl ECO_SETUP_STEPS=setup ECO_SETUP_MARGIN=$(ALLOC_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ALLOC_HOLD_MARGIN) ECO_ROUNDS=$(ALLOC_ECO_ROUNDS) \
	ECO_EDIT_INPUTS="$(ALLOC_SHELL)/cells.tcl eco/alloc/config.mk" \
	ECO_EDIT_SETTINGS="ECO_PATCH_CELLS=$(ALLOC_SHELL)/cells.tcl ECO_CLOCK_BUFFER=$(ALLOC_CLOCK_BUFFER) ECO_LEAF_SIZE=$(ALLOC_LEAF_SIZE) ECO_BRANCH_SIZE=$(ALLOC_BRANCH_SIZE) ECO_PLACE_DENSITY=$(ALLOC_PLACE_DENSITY) ECO_ISOLATION_BUFFER=$(ALLOC_ISOLATION_BUFFER)"

alloc-layout: $(ALLOC_SHELL)/cells.tcl $(ALLOC_TOP)/1_synth.v
	+$(ALLOC_ECO) timing gds views

alloc-stage-%: $(ALLOC_SHELL)/cells.tcl
	+$(ALLOC_ECO) $*

# Equivalence of the ECO netlist with the patched RTL
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
ALLOC_EQ_DIR ?= $(realpath $(BUILD))/alloc/solent_pb/eqcheck
ALLOC_EQ_DB ?= $(ALLOC_TOP)/6_final.odb
alloc-eqcheck: $(ALLOC_TOP)/1_synth.v
	@echo "alloc: eqcheck of the ECO netlist"
	rm -rf $(ALLOC_EQ_DIR) && mkdir -p $(ALLOC_EQ_DIR)/in
	STAGE_INPUT=$(ALLOC_EQ_DB) STAGE_OUTPUT=$(ALLOC_EQ_DIR)/in/net.v REMOVE_PORTS=scan_out* \
		FLOW_COMMON=flow/common TECH_LEF=/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		SC_LEFS="$(foreach vt,R L,/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
		MACRO_LEFS=build/eco/pb_port/views/pb_port.lef LIB_FILES_SS="$(alloc_libs) build/eco/pb_port/views/pb_port_ss.lib" \
		$(ALLOC_LAYPNR) -exit -no_splash flow/common/write_netlist.tcl > $(ALLOC_TOP)/logs/eqcheck_netlist.log 2>&1 \
		|| { tail -20 $(ALLOC_TOP)/logs/eqcheck_netlist.log; exit 1; }
	$(ALLOC_GATESYN) ref --top solent_pb --blackbox pb_port $(foreach lib,$(alloc_libs),--lib $(lib)) \
		--remove-port scan_out -f $(ALLOC_TOP)/synth/files.f -o $(ALLOC_EQ_DIR)/in/ref.v > $(ALLOC_TOP)/logs/eqcheck_ref.log 2>&1 \
		|| { tail -20 $(ALLOC_TOP)/logs/eqcheck_ref.log; exit 1; }
	cp -r $(ALLOC_TOP)/synth/stages $(ALLOC_EQ_DIR)/in/stages
	printf '%s\n' "input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'solent_pb'" \
		"verilog_design2_top: 'solent_pb'" \
		"liberty_files: [$(subst $(alloc_space),$(alloc_comma) ,$(strip $(foreach lib,$(alloc_libs),'$(abspath $(lib))')))]" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" \
		"clock: ['core_clk', 'reg_clk']" "control_rule: off" "constants: {scan_en: 0}" "hints: ['in/stages']" \
		"threads: $(ALLOC_THREADS)" "budget_wall_s: 600" > $(ALLOC_EQ_DIR)/job.yaml
	start=$$(date +%s); \
	cd $(ALLOC_EQ_DIR) && $(ALLOC_EQCHECK) --config job.yaml > result.log 2>&1; echo "exit $$?" > status.txt; \
	echo "alloc: eqcheck took $$(( $$(date +%s) - start )) s"
	@tail -5 $(ALLOC_EQ_DIR)/result.log; cat $(ALLOC_EQ_DIR)/status.txt
	@grep -q "exit 0" $(ALLOC_EQ_DIR)/status.txt

# Source lists of the patched copy from the project's root, for the checks
$(ALLOC_DIR)/rtl.f: $(ALLOC_SRC)/.patched
	grep -h -v -E '^[[:space:]]*(#|//|$$)' $(ALLOC_SRC)/rtl/top/files.f $(ALLOC_SRC)/rtl/port/files.f \
		| sed -e 's#^#$(ALLOC_SRC)/#' > $@

$(ALLOC_DIR)/tb.f: $(ALLOC_SRC)/.patched
	grep -h -v -E '^[[:space:]]*(#|//|$$)' $(ALLOC_SRC)/tb/files.f | sed -e 's#^#$(ALLOC_SRC)/#' > $@

# Routed picture of the ECO top
$(ALLOC_TOP)/solent_pb_routed.png: flow/common/picture_routed.tcl $(ALLOC_TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1600 STAGE_INPUT=$(ALLOC_TOP)/6_final.def STAGE_OUTPUT=$@ \
		TECH_LEF=/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		SC_LEFS="$(foreach vt,R L,/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
		MACRO_LEFS=build/eco/pb_port/views/pb_port.lef \
		openroad -exit -no_splash -threads 1 flow/common/picture_routed.tcl > $(ALLOC_TOP)/logs/picture_routed.log 2>&1
alloc-picture: $(ALLOC_TOP)/solent_pb_routed.png

# Bad case: the kit-update top, which lacks the reservation logic, must not
# prove equal to the patched RTL
alloc-eqcheck-bad: $(ALLOC_TOP)/1_synth.v
	@if $(MAKE) --no-print-directory alloc-eqcheck ALLOC_EQ_DB=build/eco/solent_pb/6_final.odb \
		ALLOC_EQ_DIR=$(realpath $(BUILD))/alloc/eqcheck_bad > $(ALLOC_DIR)/eqcheck_bad.log 2>&1; then \
		echo "alloc: the kit-update top proved equal to the patched RTL, but must not"; exit 1; fi
	@grep -h "Verdict" $(realpath $(BUILD))/alloc/eqcheck_bad/result.log
	@echo "alloc: the kit-update top failed against the patched RTL, as it must"

alloc: alloc-layout alloc-eqcheck

.PHONY: alloc alloc-layout alloc-eqcheck alloc-eqcheck-bad alloc-picture
