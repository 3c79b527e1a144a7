# Uklune-TFE

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include tools/sim.mk
-include tools/synth.mk
-include tools/netlist.mk
-include model/model.mk
-include flow/flow.mk
-include tools/equivalence.mk
-include tools/coverage.mk

.PHONY: help
help:
	@echo "make bench | model | synth | place | final-pipe | final-top | check-floorplan | netlist-checks | equivalence | coverage | utilization | macro-drc | view-deps | handoff | handoff-views | flat-timing | layout-gate | pictures | ci | signoff"

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Router markers and slack of both levels' final layouts
LAYOUT_GATE := scripts/layout_gate.py --level tfe_pipe build/tfe_pipe/final/tfe_pipe.log build/tfe_pipe/eco/tfe_pipe.log \
  --level tfe build/tfe/final/tfe.log build/tfe/eco/tfe.log

.PHONY: layout-gate layout-gate-test
layout-gate: final-pipe final-top
	python3 $(LAYOUT_GATE)

# See the gate fail on a marker, a negative slack and a missing line
layout-gate-test: final-pipe
	@mkdir -p build/tests/layout_gate
	@cd build/tests/layout_gate && \
	  sed 's/^finish: 0 router markers/finish: 3 router markers/' $(CURDIR)/build/tfe_pipe/final/tfe_pipe.log > markers.log && \
	  sed '0,/^timing: func_slow setup [0-9.]*/s//timing: func_slow setup -0.012/' $(CURDIR)/build/tfe_pipe/eco/tfe_pipe.log > slack.log && \
	  grep -v '^finish: .* antenna' $(CURDIR)/build/tfe_pipe/final/tfe_pipe.log > missing.log && \
	  printf 'tfe_pipe:nothing  none\n' > pending
	@for case in markers:markers.log:$(CURDIR)/build/tfe_pipe/eco/tfe_pipe.log:'3 router markers' \
	    slack:$(CURDIR)/build/tfe_pipe/final/tfe_pipe.log:slack.log:'setup -0.012' \
	    missing:missing.log:$(CURDIR)/build/tfe_pipe/eco/tfe_pipe.log:"no 'antenna violations' line"; do \
	  IFS=: read -r name final eco expect <<< "$$case"; \
	  cd build/tests/layout_gate; \
	  if python3 $(CURDIR)/scripts/layout_gate.py --pending pending --level tfe_pipe $$final $$eco > $$name.out; then \
	    echo "layout-gate-test: $$name passed the gate"; exit 1; fi; \
	  grep -q "^FAIL layout: .*$$expect" $$name.out || { echo "layout-gate-test: $$name failed for another reason"; cat $$name.out; exit 1; }; \
	  echo "layout-gate-test: $$name fails: $$(grep -m1 '^FAIL' $$name.out)"; cd $(CURDIR); \
	done

# Whole sign-off of both levels, partition first, then the project's checks
# Two whole runs side by side ran this machine out of memory, so they run one
# after the other.
# The top's run reads the partition's view of every corner, typical too.
# RELEASE=1, the default, applies the release bars: an open item fails, the
# kit's extra DRC rules are left out at either level's size, and the main
# figures must lie within 2% of runs/signoff.csv, which such a run can't
# write. RELEASE=0 runs the working sign-off, which has the extra rules and
# writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 7
RELEASE ?= 1
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RELEASE)),--release,--record)
.PHONY: signoff
signoff: final-pipe abstract-pipe final-top
	@status=0; \
	echo "signoff: signoff run signoff/tfe_pipe.toml $(SIGNOFF_FLAGS)"; \
	signoff run signoff/tfe_pipe.toml $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff: signoff run signoff/tfe.toml $(SIGNOFF_FLAGS)"; \
	signoff run signoff/tfe.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) netlist-checks || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) macro-drc || status=1; \
	$(MAKE) power-checks LEVEL=tfe_pipe || status=1; \
	$(MAKE) power-checks LEVEL=tfe || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) flat-timing FLAT_TOP_NETLIST=build/signoff/tfe/layout/final.v FLAT_PIPE_NETLIST=build/signoff/tfe_pipe/layout/final.v \
	  FLAT_TOP_SPEF_slow=$$(ls build/signoff/tfe/parasitics/*slow*.spef 2>/dev/null) FLAT_TOP_SPEF_fast=$$(ls build/signoff/tfe/parasitics/*fast*.spef 2>/dev/null) \
	  FLAT_PIPE_SPEF_slow=$$(ls build/signoff/tfe_pipe/parasitics/*slow*.spef 2>/dev/null) FLAT_PIPE_SPEF_fast=$$(ls build/signoff/tfe_pipe/parasitics/*fast*.spef 2>/dev/null) || status=1; \
	$(MAKE) worst-paths || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: both levels and every project check passed"; \
	else echo "signoff: a sign-off run or a project check failed"; fi; \
	exit $$status
