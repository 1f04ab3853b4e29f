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
