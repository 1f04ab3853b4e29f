# Solent-PB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

FLOW_LEVELS := pb_port

include tools/flow.mk
-include tools/flow_top.mk
-include tools/sim.mk
-include tools/checks.mk
-include model/model.mk
-include eco/kit.mk
-include tools/eco.mk
-include eco/count.mk

all: flow-pb_port

.PHONY: all

# Checks of every landing
ci:
	.ci/steps.sh

.PHONY: ci

# Both levels from a clean checkout to GDS, then sign-off and the project's checks
# on every build
# The frozen builds come first. Make then derives the updated kit, runs the
# partition's ECO, its views and the top's ECO, and signs off both ECO builds.
# The four sign-off runs go one after the other, each on all but one of the
# machine's cores, the partition first, since the top's run reads the
# partition's report. The top's design-rule check covers 875 windows of
# 10 um, which took about two and a half hours at twelve cores.
# The project's checks run with -k, so that one open check (the clock tree's
# targets) leaves the others to run and still fails the target.
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv, as a first
# run of a configuration needs.
SIGNOFF_CORES_PARTITION ?= 14
SIGNOFF_CORES_TOP ?= 14
SIGNOFF_FLAGS ?=
signoff: flow-pb_port handoff-solent_pb
	signoff run signoff/pb_port.toml -j $(SIGNOFF_CORES_PARTITION) $(SIGNOFF_FLAGS) --out build/signoff/pb_port
	signoff run signoff/solent_pb.toml -j $(SIGNOFF_CORES_TOP) $(SIGNOFF_FLAGS) --out build/signoff/solent_pb
	$(MAKE) kit kit-eco eco-views-solent_pb
	signoff run signoff/pb_port_eco.toml -j $(SIGNOFF_CORES_PARTITION) $(SIGNOFF_FLAGS) --out build/signoff/pb_port_eco
	signoff run signoff/solent_pb_eco.toml -j $(SIGNOFF_CORES_TOP) $(SIGNOFF_FLAGS) --out build/signoff/solent_pb_eco
	$(MAKE) -k checks checks-eco count-banned count-changed

.PHONY: signoff

# Hand-off views of both levels, frozen and after the kit-update ECO: GDS,
# netlist, LEF, Liberty and SPEF for each corner, SDC for each mode and the
# pin order
HANDOFF_DIR ?= build/handoff
handoff: flow-pb_port handoff-solent_pb
	$(MAKE) kit kit-eco eco-views-solent_pb
	for build in frozen eco; do \
	  for level in pb_port solent_pb; do \
	    source=build/$$level; [ $$build = eco ] && source=build/eco/$$level; \
	    out=$(HANDOFF_DIR)/$$build/$$level; \
	    mkdir -p $$out; \
	    cp $$source/6_final.gds $$out/$$level.gds; \
	    cp $$source/6_final.v $$out/$$level.v; \
	    cp $$source/views/$$level.lef $$out/; \
	    for corner in ss tt ff; do cp $$source/views/$${level}_$$corner.lib $$source/views/$${level}_$$corner.spef $$out/; done; \
	    cp constraints/$$level.func.sdc constraints/$$level.scan_shift.sdc $$out/; \
	    python3 scripts/pin_order.py --def $$source/6_final.def --out $$out/$$level.pins.csv || exit 1; \
	  done; \
	done

pin-order-bad:
	! python3 scripts/pin_order.py --def tests/cases/pin_order/supply_only.def --out build/pin_order_bad.csv

.PHONY: handoff pin-order-bad
