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
	@echo "make bench | model | synth | place | ci | signoff"

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
