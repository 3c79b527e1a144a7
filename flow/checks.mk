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
power-checks: $(MACRO_LEFS_$(LEVEL))
	$(POWER_CHECKS) all --out $(OUT) $(DENSITY_ARGS)

# Utilization of both final layouts
# The partition is measured over its core and the top over its strip, and
# each must lie within two points of 62%. A level whose miss signoff/pending
# lists under utilization-LEVEL is reported and does not fail the target.
UTIL_LEVELS := tfe_pipe tfe
util_script_tfe_pipe = set level tfe_pipe\nset def $(PIPE)/final/tfe_pipe.def\nsource scripts/utilization.tcl\n
util_script_tfe = set level tfe\nset def $(TOP)/final/tfe.def\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/utilization.tcl\n
utilization: $(PIPE)/final/tfe_pipe.def $(TOP)/final/tfe.def $(PIPE)/abstract/tfe_pipe.lef
	@mkdir -p build/util
	@status=0; \
	for level in $(UTIL_LEVELS); do \
	  if [ $$level = tfe ]; then script='$(util_script_tfe)'; else script='$(util_script_tfe_pipe)'; fi; \
	  $(PNR) <(printf "$$script") > build/util/$$level.log 2>&1; result=$$?; \
	  grep '^util:\|^FAIL' build/util/$$level.log; \
	  grep -q '^util: '$$level' [a-z]* [0-9.]*% of' build/util/$$level.log || { echo "util: $$level gave no figure"; status=1; continue; }; \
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
  stub:density:'^FAIL density: [^ ]* Metal1 has [0-9]* rows over' \
  drop:drop:'^FAIL drop: ' \
  source:drop:'^FAIL drop: cannot run: .*rectangles deliver' \
  truncate:density:'^FAIL density: cannot run: .*does not parse' \
  layer:density:'^FAIL density: [^ ]* has [0-9]* rows of unknown layers'
power-checks-test: $(MACRO_LEFS_$(LEVEL))
	@mkdir -p build/power/test
	@$(POWER_CHECKS) all --out $(OUT) $(DENSITY_ARGS) > build/power/test/untouched.log 2>&1; \
	  echo "power-checks-test: untouched input gives: $$(grep -c '^FAIL' build/power/test/untouched.log) failures"
	@for case in $(POWER_FAULTS); do \
	  fault=$${case%%:*}; rest=$${case#*:}; check=$${rest%%:*}; expected=$${rest#*:}; \
	  folder=build/power/test/$$fault; log=build/power/test/$$fault.log; \
	  rm -rf $$folder; $(POWER_CHECKS) plant --fault $$fault --out $(OUT) --to $$folder $(DENSITY_ARGS) || exit 1; \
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

# See the utilization check fail on an over-filled and an under-filled top
# A case passes only when the check fails with its own line and the untouched
# top gives its figure without that line.
UTIL_TOP_SCRIPT := 'set level tfe\nset def %s\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/utilization.tcl\n'
UTIL_FAULTS := cells:'^FAIL util: tfe strip [0-9.]*% is over ' \
  sparse:'^FAIL util: tfe strip [0-9.]*% is under '
utilization-test: $(TOP)/final/tfe.def $(PIPE)/abstract/tfe_pipe.lef
	@mkdir -p build/util/test
	@$(PNR) <(printf $(UTIL_TOP_SCRIPT) $(TOP)/final/tfe.def) > build/util/test/untouched.log 2>&1; \
	  figure=$$(grep -m1 '^util: tfe strip [0-9.]*% of' build/util/test/untouched.log); \
	  if [ -z "$$figure" ]; then \
	    echo "utilization-test: the untouched top gave no figure"; tail -n 5 build/util/test/untouched.log; exit 1; \
	  fi; \
	  echo "utilization-test: untouched top gives $${figure#util: }"
	@for case in $(UTIL_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  layout=build/util/test/tfe_$$fault.def; log=build/util/test/$$fault.log; \
	  $(POWER_CHECKS) plant --fault $$fault --def $(TOP)/final/tfe.def --to $$layout || exit 1; \
	  if $(PNR) <(printf $(UTIL_TOP_SCRIPT) $$layout) > $$log 2>&1; then \
	    echo "utilization-test: $$fault passed the utilization check"; exit 1; \
	  fi; \
	  if ! grep -q "$$expected" $$log; then \
	    echo "utilization-test: $$fault did not fail as expected"; tail -n 5 $$log; exit 1; \
	  fi; \
	  if grep -q "$$expected" build/util/test/untouched.log; then \
	    echo "utilization-test: the untouched top already fails as $$fault should"; exit 1; \
	  fi; \
	  echo "utilization-test: $$fault fails utilization: $$(grep -m1 "$$expected" $$log)"; \
	done
	@echo "utilization-test: every case failed as expected"

# Worst setup and hold paths of both signed-off levels
PATH_RUNS ?= build/signoff/tfe_pipe build/signoff/tfe
WORST_PATHS := $(PYTHON) scripts/worst_paths.py

.PHONY: worst-paths worst-paths-test
worst-paths:
	@mkdir -p build/paths
	@for run in $(PATH_RUNS); do \
	  $(WORST_PATHS) --run $$run --out build/paths/$$(basename $$run).rst || exit 1; \
	done

# See the path lists fail on a damaged copy of the first run
# Each copy links to the run's files and replaces one report: missing, with a
# line that does not parse, and cut short in the middle of a path.
PATH_TEST_RUN := $(firstword $(PATH_RUNS))
PATH_TEST_REPORT := timing/func/slow_1p08V_125C/setup.rpt
PATH_FAULTS := missing:'setup.rpt is missing' \
  garbled:'cannot parse the line' \
  truncated:'ends before its slack'
worst-paths-test:
	@mkdir -p build/paths/test
	@$(WORST_PATHS) --run $(PATH_TEST_RUN) --out build/paths/test/untouched.rst > build/paths/test/untouched.log 2>&1 || \
	  { echo "worst-paths-test: the untouched run already fails"; tail -n 3 build/paths/test/untouched.log; exit 1; }
	@for case in $(PATH_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; copy=build/paths/test/$$fault; log=build/paths/test/$$fault.log; \
	  rm -rf $$copy; cp -rs $(abspath $(PATH_TEST_RUN)) $$copy || exit 1; \
	  report=$$copy/$(PATH_TEST_REPORT); rm -f $$report; \
	  case $$fault in \
	    garbled) sed '0,/data arrival time/s//data arival time/' $(PATH_TEST_RUN)/$(PATH_TEST_REPORT) > $$report ;; \
	    truncated) head -n 100 $(PATH_TEST_RUN)/$(PATH_TEST_REPORT) > $$report ;; \
	  esac; \
	  if $(WORST_PATHS) --run $$copy --out build/paths/test/$$fault.rst > $$log 2>&1; then \
	    echo "worst-paths-test: the $$fault report passed"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL worst_paths: .*$$expected" $$log; then \
	    echo "worst-paths-test: the $$fault report did not fail as expected"; tail -n 3 $$log; exit 1; \
	  fi; \
	  echo "worst-paths-test: $$fault fails: $$(grep -m1 '^FAIL' $$log)"; \
	done
	@echo "worst-paths-test: every case failed as expected"

# Power of both signed-off levels by group and by unit
# The top's partitions count with the power of the partition's own run, as
# in the sign-off total. BREAKDOWN_BASE names another run's breakdown folder
# to print beside this one. Each level must stay within its power target,
# 15% under release 1.0's workload power at the top.
BREAKDOWN_RUNS ?= build/signoff/tfe_pipe build/signoff/tfe
BREAKDOWN := build/power/breakdown
POWER_BREAKDOWN := $(PYTHON) scripts/power_breakdown.py
POWER_TARGET_tfe_pipe := 57.7
POWER_TARGET_tfe := 273

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	@for run in $(BREAKDOWN_RUNS); do \
	  level=$$(basename $$run); \
	  $(POWER_BREAKDOWN) report --out $$run --to $(BREAKDOWN)/$$level --max-mw $$(case $$level in tfe) echo $(POWER_TARGET_tfe);; *) echo $(POWER_TARGET_tfe_pipe);; esac) || exit 1; \
	  if [ -n "$(BREAKDOWN_BASE)" ]; then \
	    $(POWER_BREAKDOWN) compare $(BREAKDOWN_BASE)/$$level $(BREAKDOWN)/$$level --names base this || exit 1; \
	  fi; \
	done

# See the breakdown fail on damaged copies of the partition's power report
# A case passes only when the breakdown fails with its own line and the
# untouched report does not give that line.
BREAKDOWN_TEST_RUN := $(firstword $(BREAKDOWN_RUNS))
BREAKDOWN_FAULTS := truncate:'the instances add up to' \
  header:'has the header' \
  number:'does not parse' \
  missing:'instances.tsv is missing' \
  target:'over the target of'
power-breakdown-test:
	@mkdir -p build/power/breakdown-test
	@$(POWER_BREAKDOWN) report --out $(BREAKDOWN_TEST_RUN) --to build/power/breakdown-test/untouched \
	  > build/power/breakdown-test/untouched.log 2>&1 || \
	  { echo "power-breakdown-test: the untouched report already fails"; tail -n 3 build/power/breakdown-test/untouched.log; exit 1; }
	@for case in $(BREAKDOWN_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; copy=build/power/breakdown-test/$$fault; log=$$copy.log; \
	  $(POWER_BREAKDOWN) plant --out $(BREAKDOWN_TEST_RUN) --fault $$fault --to $$copy || exit 1; \
	  if [ $$fault = target ]; then target='--max-mw 1.0'; else target=; fi; \
	  if $(POWER_BREAKDOWN) report --out $$copy --to $$copy/tables $$target > $$log 2>&1; then \
	    echo "power-breakdown-test: the $$fault report passed"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL breakdown: .*$$expected" $$log; then \
	    echo "power-breakdown-test: the $$fault report did not fail as expected"; tail -n 3 $$log; exit 1; \
	  fi; \
	  if grep -q "$$expected" build/power/breakdown-test/untouched.log; then \
	    echo "power-breakdown-test: the untouched report already fails as $$fault should"; exit 1; \
	  fi; \
	  echo "power-breakdown-test: $$fault fails: $$(grep -m1 '^FAIL' $$log)"; \
	done
	@echo "power-breakdown-test: every case failed as expected"

# Kit DRC between neighbouring SRAM macros
# Sign-off takes the kit's macros as black boxes and counts no marker inside
# their outlines, so it can't see two macros that stand too close. This runs
# the kit's main and extra decks on a window cut round the facing edges of
# every pair of macros less than 10 um apart, at both levels.
MACRO_DRC := $(PYTHON) scripts/macro_drc.py --threads $(THREADS)
.PHONY: macro-drc macro-drc-test
macro-drc: $(PIPE)/final/tfe_pipe.gds $(TOP)/final/tfe.gds
	$(MACRO_DRC) --level tfe_pipe $(PIPE)/final/tfe_pipe.gds --level tfe $(TOP)/final/tfe.gds --out build/macro_drc

# Move one of the top's buffer macros against its neighbour, which must fail
macro-drc-test: $(TOP)/final/tfe.gds
	@rm -rf build/tests/macro_drc; mkdir -p build/tests
	@if $(MACRO_DRC) --plant --level tfe $(TOP)/final/tfe.gds --out build/tests/macro_drc > build/tests/macro_drc.log 2>&1; then \
	  cat build/tests/macro_drc.log; echo "macro-drc-test: the abutted macros passed"; exit 1; fi
	@grep -q '^FAIL macro-drc: [0-9]* markers between neighbouring macros' build/tests/macro_drc.log || \
	  { cat build/tests/macro_drc.log; echo "macro-drc-test: the check failed for another reason"; exit 1; }
	@grep '^macro-drc:' build/tests/macro_drc.log
	@echo "macro-drc-test: the abutted macros fail: $$(grep -m1 '^FAIL' build/tests/macro_drc.log)"

# Every rule that reads a partition view depends on it
# A dry run of each target below, on a copy of the tracked files with no
# build folder, lists the rules that read one of the partition's views; each
# such rule, asked for alone, must build those views first. These are the
# README's targets and the three of make help that it leaves out, each with
# its variable settings after commas. signoff runs make in its recipe, which a dry run would
# execute, so its prerequisites are dry run against what its recipe reads.
# drop-estimate-test is left out: its recipe runs the top's floorplan rule
# in folders of its own, and that rule is checked through final-top. ci is
# left out too: it runs the targets below. So are view-deps and its test,
# which read the make files alone and whose expected lines name the views.
VIEW_DEPS := $(PYTHON) scripts/view_deps.py --config signoff/tfe.toml
VIEW_DEPS_TARGETS := bench bench-variants model synth place final-pipe final-top check-floorplan check-floorplan-test \
  macro-drc macro-drc-test netlist-checks equivalence equivalence-pipe equivalence-top equivalence-test coverage coverage-test utilization utilization-test \
  handoff handoff-views flat-timing flat-timing-test power-checks,LEVEL=tfe_pipe power-checks,LEVEL=tfe power-checks-test \
  power-breakdown power-breakdown-test worst-paths pictures buffer-crossings layout-gate layout-gate-test
VIEW_DEPS_ARGS := $(foreach target,$(VIEW_DEPS_TARGETS),--target $(target)) --whole-recipe signoff

.PHONY: view-deps view-deps-test
view-deps:
	@$(VIEW_DEPS) --tree build/tests/view_deps/tree $(VIEW_DEPS_ARGS)

# See the check fail when one rule loses a view that it reads, one for each
# way of reading: a sign-off run (the top's parasitics without the typical
# view), a router session (the top's clock tree without the fast view), a
# file named in the recipe (the top's power checks without the partition's
# abstract) and a recipe that runs make (signoff with the partition's layout alone).
# Each case is its name, the text planted (file|old|new) and the line that the
# check must print, apart at @.
VIEW_DEPS_FAULTS := \
  parasitics@'flow/top.mk|$$(TOP)/even/tfe.def $$(TOP_SIGNOFF_PIPE_VIEWS) FORCE|$$(TOP)/even/tfe.def FORCE'@'build/tfe/even/signoff/parasitics/slow_1p08V_125C.spef (flow/top.mk:[0-9]*) reads build/tfe_pipe/abstract/tfe_pipe_typ.lib but does not depend on it' \
  session@'flow/top.mk|$$(TOP)/$$(1)/stamp: $$(TOP)/$$(2)/tfe.odb $$(PIPE)/abstract/tfe_pipe_slow.lib $$(PIPE)/abstract/tfe_pipe_fast.lib FORCE|$$(TOP)/$$(1)/stamp: $$(TOP)/$$(2)/tfe.odb $$(PIPE)/abstract/tfe_pipe_slow.lib FORCE'@'build/tfe/clock/tfe.odb (flow/top.mk:[0-9]*) reads build/tfe_pipe/abstract/tfe_pipe_fast.lib but does not depend on it' \
  named@'flow/checks.mk|power-checks: $$(MACRO_LEFS_$$(LEVEL))|power-checks:'@'power-checks (flow/checks.mk:[0-9]*) reads build/tfe_pipe/abstract/tfe_pipe.lef but does not depend on it' \
  recipe@'Makefile|signoff: final-pipe abstract-pipe final-top|signoff: final-pipe'@'signoff reads build/tfe_pipe/abstract/tfe_pipe_typ.lib but its prerequisites'
view-deps-test:
	@mkdir -p build/tests/view_deps
	@$(VIEW_DEPS) --tree build/tests/view_deps/tree $(VIEW_DEPS_ARGS) > build/tests/view_deps/untouched.log 2>&1 || \
	  { tail -n 5 build/tests/view_deps/untouched.log; echo "view-deps-test: the untouched tree already fails"; exit 1; }
	@for case in $(VIEW_DEPS_FAULTS); do \
	  fault=$${case%%@*}; rest=$${case#*@}; planted=$${rest%%@*}; expected=$${rest#*@}; \
	  log=build/tests/view_deps/$$fault.log; \
	  if $(VIEW_DEPS) --tree build/tests/view_deps/$$fault --plant "$$planted" $(VIEW_DEPS_ARGS) > $$log 2>&1; then \
	    echo "view-deps-test: $$fault passed the check"; exit 1; fi; \
	  grep -q "^FAIL view-deps: $$expected" $$log || \
	    { tail -n 5 $$log; echo "view-deps-test: $$fault failed for another reason"; exit 1; }; \
	  echo "view-deps-test: $$fault fails: $$(grep -m1 "^FAIL view-deps: $$expected" $$log)"; \
	done
	@echo "view-deps-test: every case failed as expected"
