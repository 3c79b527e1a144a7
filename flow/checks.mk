# Power and area checks beside sign-off

PYTHON ?= python3
LEVEL ?= tfe_pipe
OUT ?= build/signoff/$(LEVEL)
POWER_CHECKS := $(PYTHON) scripts/power_checks.py

# Cells and macros whose supply pins the drop solver reads at each level
MACRO_LEFS_tfe_pipe := $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
MACRO_LEFS_tfe := $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PIPE)/abstract/tfe_pipe.lef
DENSITY_ARGS = --lef $(KIT_LEF)/sg13g2_tech.lef $(addprefix --macro-lef ,$(KIT_LEF)/sg13g2_stdcell.lef $(MACRO_LEFS_$(LEVEL)))

.PHONY: power-checks utilization power-checks-test utilization-test

# Scaled drop and current density of one signed-off level
power-checks:
	$(POWER_CHECKS) all --out $(OUT) $(DENSITY_ARGS)

# Utilization of both final layouts
# A level whose miss signoff/pending lists under utilization-LEVEL is reported
# and does not fail the target.
UTIL_LEVELS := tfe_pipe tfe
util_script_tfe_pipe = set level tfe_pipe\nset def $(PIPE)/final/tfe_pipe.def\nsource scripts/utilization.tcl\n
util_script_tfe = set level tfe\nset def $(TOP)/final/tfe.def\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/utilization.tcl\n
utilization: $(PIPE)/final/tfe_pipe.def $(TOP)/final/tfe.def
	@mkdir -p build/util
	@status=0; \
	for level in $(UTIL_LEVELS); do \
	  if [ $$level = tfe ]; then script='$(util_script_tfe)'; else script='$(util_script_tfe_pipe)'; fi; \
	  $(PNR) <(printf "$$script") > build/util/$$level.log 2>&1; result=$$?; \
	  grep '^util:\|^FAIL' build/util/$$level.log; \
	  grep -q '^util: '$$level' [0-9.]*% (limit' build/util/$$level.log || { echo "util: $$level gave no figure"; status=1; continue; }; \
	  if [ $$result -ne 0 ]; then \
	    if grep -q "^utilization-$$level " signoff/pending; then echo "util: $$level miss is listed in signoff/pending"; \
	    else status=1; fi; \
	  fi; \
	done; \
	exit $$status

# See each check fail on a bad copy of its input
# A case passes only when its check fails with the expected line and the
# untouched input does not give that line, so a level that already fails
# cannot hide a check that reads nothing.
POWER_FAULTS := via:density:'^FAIL density: [^ ]* [A-Za-z]*Via[0-9]* has [0-9]* rows over' \
  drop:drop:'^FAIL drop: ' \
  truncate:density:'^FAIL density: cannot run: .*does not parse' \
  layer:density:'^FAIL density: [^ ]* has [0-9]* rows of unknown layers'
power-checks-test:
	@mkdir -p build/power/test
	@$(POWER_CHECKS) all --out $(OUT) $(DENSITY_ARGS) > build/power/test/untouched.log 2>&1; \
	  echo "power-checks-test: untouched input gives: $$(grep -c '^FAIL' build/power/test/untouched.log) failures"
	@for case in $(POWER_FAULTS); do \
	  fault=$${case%%:*}; rest=$${case#*:}; check=$${rest%%:*}; expected=$${rest#*:}; \
	  folder=build/power/test/$$fault; log=build/power/test/$$fault.log; \
	  rm -rf $$folder; $(POWER_CHECKS) plant --fault $$fault --out $(OUT) --to $$folder || exit 1; \
	  if $(POWER_CHECKS) $$check --out $$folder $(DENSITY_ARGS) > $$log 2>&1; then \
	    echo "power-checks-test: $$fault passed the $$check check"; exit 1; \
	  fi; \
	  if ! grep -q "$$expected" $$log; then \
	    echo "power-checks-test: $$fault did not fail as expected"; tail -n 5 $$log; exit 1; \
	  fi; \
	  if grep -q "$$expected" build/power/test/untouched.log; then \
	    echo "power-checks-test: the untouched input already fails as $$fault should"; exit 1; \
	  fi; \
	  echo "power-checks-test: $$fault fails $$check: $$(grep -m1 "$$expected" $$log)"; \
	done
	@echo "power-checks-test: every case failed as expected"

# See the utilization check fail on a top with extra cells
utilization-test: $(TOP)/final/tfe.def
	@mkdir -p build/util
	@$(POWER_CHECKS) plant --fault cells --def $(TOP)/final/tfe.def --to build/util/tfe_extra_cells.def
	@if $(PNR) <(printf 'set level tfe\nset def build/util/tfe_extra_cells.def\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/utilization.tcl\n') > build/util/extra_cells.log 2>&1; then \
	  echo "utilization-test: extra cells passed the utilization check"; exit 1; \
	fi; \
	if ! grep -q '^FAIL util: tfe .* is over' build/util/extra_cells.log; then \
	  echo "utilization-test: extra cells did not fail as expected"; tail -n 5 build/util/extra_cells.log; exit 1; \
	fi; \
	if ! $(PNR) <(printf 'set level tfe\nset def $(TOP)/final/tfe.def\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/utilization.tcl\n') > build/util/untouched.log 2>&1; then \
	  echo "utilization-test: the untouched top already fails utilization"; exit 1; \
	fi; \
	echo "utilization-test: extra cells fail utilization: $$(grep -m1 '^FAIL util:' build/util/extra_cells.log)"
