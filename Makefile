# Solent-PB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

FLOW_LEVELS := pb_port

include tools/flow.mk
-include tools/flow_top.mk
-include tools/sim.mk
-include tools/checks.mk
-include model/model.mk

all: flow-pb_port

.PHONY: all

# Checks of every landing
ci:
	.ci/steps.sh

.PHONY: ci

# Both levels from a clean checkout to GDS, then sign-off and the project's checks
# The two sign-off runs go one after the other, because each needs most of the
# machine's memory.
signoff: flow-pb_port handoff-solent_pb
	signoff run signoff/pb_port.toml -j 4 --out build/signoff/pb_port
	signoff run signoff/solent_pb.toml -j 4 --out build/signoff/solent_pb
	$(MAKE) checks

.PHONY: signoff
