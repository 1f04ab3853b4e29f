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
# The two sign-off runs go one after the other, the partition first, since the
# top's run reads the partition's report. The top's design-rule check covers
# 875 windows of 10 um, which took about two and a half hours at thirteen cores.
SIGNOFF_CORES_PARTITION ?= 4
SIGNOFF_CORES_TOP ?= 12
signoff: flow-pb_port handoff-solent_pb
	signoff run signoff/pb_port.toml -j $(SIGNOFF_CORES_PARTITION) --out build/signoff/pb_port
	signoff run signoff/solent_pb.toml -j $(SIGNOFF_CORES_TOP) --out build/signoff/solent_pb
	$(MAKE) checks

.PHONY: signoff
