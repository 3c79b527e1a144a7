# Uklune-TFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include tools/sim.mk
-include tools/synth.mk
-include tools/netlist.mk
-include model/model.mk
-include flow/flow.mk

.PHONY: help
help:
	@echo "make bench | model | synth | place | final-pipe | final-top | check-floorplan | netlist-checks | ci | signoff"

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off of both levels, partition first
.PHONY: signoff
signoff: final-pipe final-top
	signoff run signoff/tfe_pipe.toml
	signoff run signoff/tfe.toml
	$(MAKE) netlist-checks
