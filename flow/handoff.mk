# Hand-off views and flat timing

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func mbist shift
PIPE_HANDOFF := $(HANDOFF)/tfe_pipe
TOP_HANDOFF := $(HANDOFF)/tfe

# Extraction rules of each corner
# The kit's reference rules are nominal only, so every corner takes the same
# file. For a kit with rules for each corner, only these three lines change.
KIT_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_RCX_slow ?= $(KIT_RCX)
HANDOFF_RCX_typ ?= $(KIT_RCX)
HANDOFF_RCX_fast ?= $(KIT_RCX)

.PHONY: handoff flat-timing flat-timing-test

# Copy a file only when its content changed, so that its date follows it
define copy_changed
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; echo "handoff: copied $< to $@"; fi
endef

# Run one session of the router with its log in the work folder
# $(1): session commands, $(2): environment settings, $(3): log
define run_handoff
	@echo "handoff: $@"
	@mkdir -p $(@D) $(dir $(3))
	@$(2) $(PNR) <(printf '$(1)') > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@grep -h '^handoff:\|^views:' $(3) || true
endef

# Layouts, the partition's abstract and its timing views, as the flow wrote them
$(PIPE_HANDOFF)/tfe_pipe.gds: $(PIPE)/final/tfe_pipe.gds FORCE
	$(copy_changed)

$(TOP_HANDOFF)/tfe.gds: $(TOP)/final/tfe.gds FORCE
	$(copy_changed)

$(PIPE_HANDOFF)/tfe_pipe.lef: $(PIPE)/abstract/tfe_pipe.lef FORCE
	$(copy_changed)

$(foreach corner,$(HANDOFF_CORNERS),$(PIPE_HANDOFF)/tfe_pipe_$(corner).lib): $(PIPE_HANDOFF)/tfe_pipe_%.lib: $(PIPE)/abstract/tfe_pipe_%.lib FORCE
	$(copy_changed)

# Parasitics of one level at one corner, one session each
# $(1): level, $(2): final database, $(3): corner
define handoff_spef
$(HANDOFF_WORK)/$(1)/spef_$(3).stamp: $(2) FORCE
	$$(call write_stamp,$(2) $(HANDOFF_RCX_$(3)) flow/handoff/views.tcl,$(3))

$(HANDOFF)/$(1)/$(1)_$(3).spef: $(HANDOFF_WORK)/$(1)/spef_$(3).stamp
	$$(call run_handoff,read_db $(2)\nsource flow/handoff/views.tcl\nwrite_handoff_spef $(HANDOFF_RCX_$(3)) $$@\n,,$(HANDOFF_WORK)/$(1)/spef_$(3).log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,tfe_pipe,$(PIPE)/final/tfe_pipe.odb,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,tfe,$(TOP)/final/tfe.odb,$(corner))))

# Netlists and each mode's constraints as the layout timed them
# The session reads the constraints against the built tree with the slow and
# fast corners loaded, as every stage from the tree on does, so that the
# budgets take the same reference pins.
PIPE_HANDOFF_NETLIST := $(PIPE_HANDOFF)/tfe_pipe.v $(PIPE_HANDOFF)/tfe_pipe_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(PIPE_HANDOFF)/tfe_pipe_$(mode).sdc)

$(HANDOFF_WORK)/tfe_pipe/netlist.stamp: $(PIPE)/final/tfe_pipe.odb FORCE
	$(call write_stamp,$(PIPE)/final/tfe_pipe.odb $(PIPE_TREE_INPUTS) flow/handoff/views.tcl,$(HANDOFF_MODES))

$(PIPE_HANDOFF_NETLIST) &: $(HANDOFF_WORK)/tfe_pipe/netlist.stamp
	$(call run_handoff,set ::clock_tree_built 1\nsource flow/tfe_pipe/setup.tcl\nsource flow/handoff/views.tcl\nwrite_handoff_netlists $(PIPE_HANDOFF)/tfe_pipe\nwrite_handoff_constraints $(PIPE_HANDOFF)/tfe_pipe\n,$(PIPE_TREE_TIMING) STAGE_INPUT=$(PIPE)/final/tfe_pipe.odb,$(HANDOFF_WORK)/tfe_pipe/netlist.log)

TOP_HANDOFF_NETLIST := $(TOP_HANDOFF)/tfe.v $(TOP_HANDOFF)/tfe_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/tfe_$(mode).sdc)

$(HANDOFF_WORK)/tfe/netlist.stamp: $(TOP)/final/tfe.odb $(PIPE)/abstract/tfe_pipe_slow.lib $(PIPE)/abstract/tfe_pipe_fast.lib FORCE
	$(call write_stamp,$(TOP)/final/tfe.odb $(TOP_TREE_INPUTS) flow/handoff/views.tcl,$(HANDOFF_MODES))

$(TOP_HANDOFF_NETLIST) &: $(HANDOFF_WORK)/tfe/netlist.stamp
	$(call run_handoff,set ::clock_tree_built 1\nsource flow/tfe/setup.tcl\nsource flow/handoff/views.tcl\nwrite_handoff_netlists $(TOP_HANDOFF)/tfe\nwrite_handoff_constraints $(TOP_HANDOFF)/tfe\n,$(TOP_TREE_TIMING) $(TOP_VIEWS) STAGE_INPUT=$(TOP)/final/tfe.odb,$(HANDOFF_WORK)/tfe/netlist.log)

# Top abstract and timing views, one corner a session
# As for the partition, the views come from the functional constraints without
# their driving cells, which would otherwise be counted into every arc.
$(HANDOFF_WORK)/tfe/func_views.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v set_driving_cell $(TOP_SDC_FUNC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: $@ changed"; fi

TOP_VIEW_SESSION := set ::clock_tree_built 1\nsource flow/tfe/setup.tcl\nsource flow/lib/abstract.tcl\n
TOP_VIEW_TIMING := MODES=func SDC_FUNC=$(HANDOFF_WORK)/tfe/func_views.sdc STAGE_INPUT=$(TOP)/final/tfe.odb $(TOP_VIEWS)

# $(1): corner
define top_view_stamp
$(HANDOFF_WORK)/tfe/views_$(1).stamp: $(TOP)/final/tfe.odb $(HANDOFF_WORK)/tfe/func_views.sdc $(PIPE)/abstract/tfe_pipe_$(1).lib FORCE
	$$(call write_stamp,$(TOP)/final/tfe.odb $(HANDOFF_WORK)/tfe/func_views.sdc $(PIPE)/abstract/tfe_pipe_$(1).lib flow/tfe/setup.tcl flow/lib/kit.tcl flow/lib/abstract.tcl,func $(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_stamp,$(corner))))

$(TOP_HANDOFF)/tfe.lef $(TOP_HANDOFF)/tfe_slow.lib &: $(HANDOFF_WORK)/tfe/views_slow.stamp
	$(call run_handoff,$(TOP_VIEW_SESSION)write_block_views $(TOP_HANDOFF)/tfe.lef $(TOP_HANDOFF)/tfe_slow.lib {}\n,$(TOP_VIEW_TIMING) CORNER=slow,$(HANDOFF_WORK)/tfe/views_slow.log)

$(TOP_HANDOFF)/tfe_typ.lib $(TOP_HANDOFF)/tfe_fast.lib: $(TOP_HANDOFF)/tfe_%.lib: $(HANDOFF_WORK)/tfe/views_%.stamp
	$(call run_handoff,$(TOP_VIEW_SESSION)write_block_views {} $@ {}\n,$(TOP_VIEW_TIMING) CORNER=$*,$(HANDOFF_WORK)/tfe/views_$*.log)

# Reports from sign-off's runs, the netlist simulations and the equivalence runs
# The drop and density reports take sign-off's whole run of each level, which
# must have read the final layout as it stands.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_EQUIVALENCE ?= build/equivalence
HANDOFF_PENDING := signoff/pending
HANDOFF_REPORTS := $(PYTHON) scripts/handoff_reports.py
HANDOFF_RECORD := scripts/handoff_record.py
HANDOFF_LAYOUT_tfe_pipe := $(PIPE)/final/tfe_pipe.def $(PIPE)/final/tfe_pipe.gds
HANDOFF_LAYOUT_tfe := $(TOP)/final/tfe.def $(TOP)/final/tfe.gds $(PIPE)/final/tfe_pipe.gds $(PIPE)/abstract/tfe_pipe.lef

# Stamp of a report's inputs
# A missing input leaves its complaint in the stamp, so the report is tried
# again and stops on it.
# $(1): files, $(2): settings that count as inputs too
define report_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) 2>&1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stop before a run or a report whose input is missing
# $(1): report, $(2): files
define require_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "handoff: $(1) needs $$file, which is missing or empty"; rm -f $(1) $(HANDOFF)/MANIFEST; exit 1; }; \
	done
endef

# Write one report through REPORT.new
# A report whose check fails is kept as REPORT.failed and leaves the hand-off
# with the manifest, so that no manifest lists a report that failed.
# $(1): report, $(2): command that writes $(1).new, $(3): log
define write_report
	@mkdir -p $(dir $(1)) $(dir $(3))
	@rm -f $(1).new $(1).failed
	@if $(2) > $(3) 2>&1; then \
	  mv $(1).new $(1); sed -n 's/^\(handoff: wrote .*\)\.new,/\1,/p' $(3); \
	else \
	  rm -f $(1) $(HANDOFF)/MANIFEST; grep -h '^FAIL' $(3) || tail -n 5 $(3); \
	  if [ -s $(1).new ]; then mv $(1).new $(1).failed; echo "handoff: $(1) fails, kept as $(1).failed"; \
	  else rm -f $(1).new; echo "handoff: $(1) not written, log in $(3)"; fi; \
	  exit 1; \
	fi
endef

# Static drop and current density of each level at 1.25 times sustained power
# The top's drop report adds the partition's own drop to its own.
handoff_signoff_files = $(HANDOFF_SIGNOFF)/$(1)/report.json $(HANDOFF_SIGNOFF)/$(1)/activity/run.log \
  $(HANDOFF_SIGNOFF)/$(1)/layout/final.def $(wildcard $(HANDOFF_SIGNOFF)/$(1)/ir/*.csv $(HANDOFF_SIGNOFF)/$(1)/ir/*.tcl)
HANDOFF_POWER_SCRIPTS := scripts/power_checks.py $(HANDOFF_RECORD)
handoff_cell_lefs = $(KIT_LEF)/sg13g2_stdcell.lef $(MACRO_LEFS_$(1))

# $(1): level, $(2): partition whose drop adds to the level's, if any
define handoff_power
$(HANDOFF_WORK)/$(1)/ir_drop.stamp: $(HANDOFF_LAYOUT_$(1)) FORCE
	$$(call report_stamp,$(call handoff_signoff_files,$(1)) $(if $(2),$(call handoff_signoff_files,$(2))) \
	  $(HANDOFF_LAYOUT_$(1)) $(if $(2),$(HANDOFF_LAYOUT_$(2))) $(HANDOFF_POWER_SCRIPTS),$(2))

$(HANDOFF)/$(1)/$(1)_ir_drop.rpt: $(HANDOFF_WORK)/$(1)/ir_drop.stamp
	$$(call require_inputs,$$@,$(HANDOFF_SIGNOFF)/$(1)/report.json $(if $(2),$(HANDOFF_SIGNOFF)/$(2)/report.json))
	$$(call write_report,$$@,$(POWER_CHECKS) drop --out $(HANDOFF_SIGNOFF)/$(1) $(if $(2),--partition-out $(HANDOFF_SIGNOFF)/$(2)) \
	  $(addprefix --same-as ,$(HANDOFF_LAYOUT_$(1)) $(if $(2),$(HANDOFF_LAYOUT_$(2)))) --report $$@.new,$(HANDOFF_WORK)/$(1)/ir_drop.log)

$(HANDOFF_WORK)/$(1)/density.stamp: $(HANDOFF_LAYOUT_$(1)) FORCE
	$$(call report_stamp,$(call handoff_signoff_files,$(1)) $(HANDOFF_LAYOUT_$(1)) $(KIT_LEF)/sg13g2_tech.lef $(call handoff_cell_lefs,$(1)) \
	  $(HANDOFF_PENDING) $(HANDOFF_POWER_SCRIPTS),)

$(HANDOFF)/$(1)/$(1)_current_density.rpt: $(HANDOFF_WORK)/$(1)/density.stamp
	$$(call require_inputs,$$@,$(HANDOFF_SIGNOFF)/$(1)/report.json $(HANDOFF_SIGNOFF)/$(1)/layout/final.def)
	$$(call write_report,$$@,$(POWER_CHECKS) density --out $(HANDOFF_SIGNOFF)/$(1) --lef $(KIT_LEF)/sg13g2_tech.lef \
	  $(addprefix --macro-lef ,$(call handoff_cell_lefs,$(1))) $(addprefix --same-as ,$(HANDOFF_LAYOUT_$(1))) \
	  --pending $(HANDOFF_PENDING) --report $$@.new,$(HANDOFF_WORK)/$(1)/density.log)
endef
$(eval $(call handoff_power,tfe_pipe,))
$(eval $(call handoff_power,tfe,tfe_pipe))

# Equivalence of each level's hand-off netlist with the RTL
# The report reads the last equivalence run and fails when that run proved
# another netlist.
# $(1): level
define handoff_equivalence
$(HANDOFF_WORK)/$(1)/equivalence.stamp: $(HANDOFF)/$(1)/$(1).v FORCE
	$$(call report_stamp,$(HANDOFF)/$(1)/$(1).v $(addprefix $(HANDOFF_EQUIVALENCE)/$(1)/,report.json exit in/net.v in/ref.v) \
	  scripts/handoff_reports.py $(HANDOFF_RECORD),)

$(HANDOFF)/$(1)/$(1)_equivalence.rpt: $(HANDOFF_WORK)/$(1)/equivalence.stamp
	$$(call require_inputs,$$@,$(addprefix $(HANDOFF_EQUIVALENCE)/$(1)/,report.json exit in/net.v))
	$$(call write_report,$$@,$(HANDOFF_REPORTS) equivalence --level $(1) --run $(HANDOFF_EQUIVALENCE)/$(1) \
	  --netlist $(HANDOFF)/$(1)/$(1).v --report $$@.new,$(HANDOFF_WORK)/$(1)/equivalence.log)
endef
$(eval $(call handoff_equivalence,tfe_pipe))
$(eval $(call handoff_equivalence,tfe))

# MBIST and scan shift on the flat hand-off netlist
# MBIST runs twice, on the netlist as written and with a stuck bit planted in
# one data macro, and logs the BIST accesses of every macro port.
HANDOFF_NETLISTS := $(TOP_HANDOFF)/tfe.v $(PIPE_HANDOFF)/tfe_pipe.v
HANDOFF_BIST_LOG ?= flow/handoff/mbist_macro_log.sv
HANDOFF_STUCK := 2:3
HANDOFF_MBIST_INPUTS = $(HANDOFF_NETLISTS) $(MBIST_MODELS) $(HANDOFF_BIST_LOG) tests/netlist/mbist_netlist_tb.sv \
  tests/netlist/mbist_stuck_macro.sv scripts/mbist_netlist.py scripts/scan_shift.py scripts/handoff_reports.py $(HANDOFF_RECORD)
HANDOFF_MBIST = $(NETLIST_ENV) MBIST_MODELS='$(MBIST_MODELS) $(HANDOFF_BIST_LOG)' $(PYTHON) scripts/mbist_netlist.py \
  --top-netlist $(TOP_HANDOFF)/tfe.v --pipe-netlist $(PIPE_HANDOFF)/tfe_pipe.v
HANDOFF_MBIST_FILES := $(TOP_HANDOFF)/tfe_mbist.rpt $(TOP_HANDOFF)/tfe_mbist.log $(TOP_HANDOFF)/tfe_mbist_stuck.log

$(HANDOFF_WORK)/tfe/mbist.stamp: $(HANDOFF_NETLISTS) $(NETLIST_DIR)/models/sg13g2_stdcell.v FORCE
	$(call report_stamp,$(HANDOFF_MBIST_INPUTS),$(HANDOFF_STUCK))

$(HANDOFF_MBIST_FILES) &: $(HANDOFF_WORK)/tfe/mbist.stamp
	@rm -f $(HANDOFF_MBIST_FILES) $(HANDOFF)/MANIFEST
	$(call require_inputs,$(TOP_HANDOFF)/tfe_mbist.rpt,$(HANDOFF_MBIST_INPUTS))
	@echo "handoff: MBIST on $(HANDOFF_NETLISTS), as written and with a stuck bit"
	@$(HANDOFF_MBIST) --out $(HANDOFF_WORK)/tfe/mbist > $(HANDOFF_WORK)/tfe/mbist.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/tfe/mbist.log; echo "handoff: MBIST failed on the netlist as written"; exit 1; }
	@$(HANDOFF_MBIST) --out $(HANDOFF_WORK)/tfe/mbist_stuck --plant $(HANDOFF_STUCK) > $(HANDOFF_WORK)/tfe/mbist_stuck.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/tfe/mbist_stuck.log; echo "handoff: MBIST did not read the planted stuck bit"; exit 1; }
	$(call write_report,$(TOP_HANDOFF)/tfe_mbist.rpt,$(HANDOFF_REPORTS) mbist --level tfe --log $(HANDOFF_WORK)/tfe/mbist.log \
	  --stuck-log $(HANDOFF_WORK)/tfe/mbist_stuck.log $(addprefix --input ,$(HANDOFF_MBIST_INPUTS)) \
	  --report $(TOP_HANDOFF)/tfe_mbist.rpt.new,$(HANDOFF_WORK)/tfe/mbist_report.log)
	@cp $(HANDOFF_WORK)/tfe/mbist.log $(TOP_HANDOFF)/tfe_mbist.log
	@cp $(HANDOFF_WORK)/tfe/mbist_stuck.log $(TOP_HANDOFF)/tfe_mbist_stuck.log

HANDOFF_SCAN_BENCH ?= tests/netlist/scan_shift_tb.sv
HANDOFF_SCAN_INPUTS = $(HANDOFF_NETLISTS) $(NETLIST_MODELS) $(HANDOFF_SCAN_BENCH) scripts/scan_shift.py scripts/handoff_reports.py $(HANDOFF_RECORD)

$(HANDOFF_WORK)/tfe/scan.stamp: $(HANDOFF_NETLISTS) $(NETLIST_DIR)/models/sg13g2_stdcell.v FORCE
	$(call report_stamp,$(HANDOFF_SCAN_INPUTS),)

$(TOP_HANDOFF)/tfe_scan_shift.rpt: $(HANDOFF_WORK)/tfe/scan.stamp
	$(call require_inputs,$@,$(HANDOFF_SCAN_INPUTS))
	@echo "handoff: scan shift on $(HANDOFF_NETLISTS)"
	@$(NETLIST_ENV) SCAN_BENCH=$(HANDOFF_SCAN_BENCH) $(PYTHON) scripts/scan_shift.py --top tfe $(addprefix --netlist ,$(HANDOFF_NETLISTS)) \
	  --out $(HANDOFF_WORK)/tfe/scan > $(HANDOFF_WORK)/tfe/scan.log 2>&1 \
	  || { grep '^scan: FAIL' $(HANDOFF_WORK)/tfe/scan.log | head -n 5; echo "handoff: scan shift failed, log in $(HANDOFF_WORK)/tfe/scan.log"; \
	       rm -f $@ $(HANDOFF)/MANIFEST; exit 1; }
	$(call write_report,$@,$(HANDOFF_REPORTS) scan --level tfe --log $(HANDOFF_WORK)/tfe/scan.log \
	  $(addprefix --input ,$(HANDOFF_SCAN_INPUTS)) --report $@.new,$(HANDOFF_WORK)/tfe/scan_report.log)

# Every file of both levels, and their digests
# The work folder holds stamps and logs and is not part of the hand-off.
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
handoff_level = $(call handoff_views,$(1)) \
  $(HANDOFF)/$(1)/$(1)_ir_drop.rpt $(HANDOFF)/$(1)/$(1)_current_density.rpt $(HANDOFF)/$(1)/$(1)_equivalence.rpt
HANDOFF_FILES := $(call handoff_level,tfe_pipe) $(call handoff_level,tfe) $(HANDOFF_MBIST_FILES) $(TOP_HANDOFF)/tfe_scan_shift.rpt

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: $@ changed"; fi

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), digests in $<"

# The views alone, without the reports that need whole sign-off runs
# CI builds these, since it runs no whole sign-off.
.PHONY: handoff-views
handoff-views: $(call handoff_views,tfe_pipe) $(call handoff_views,tfe)
	@echo "handoff: $(words $^) views in $(HANDOFF)"

# Flat timing across the hierarchy, one session a mode and corner
# Several corners in one session would mix the generated clocks' latencies.
# The inputs default to the hand-off's netlists and parasitics. To time
# sign-off's own output instead, point these variables at its layout and
# parasitics folders.
FLAT := build/flat
FLAT_CORNERS := slow fast
FLAT_MODES := $(HANDOFF_MODES)
FLAT_TOP_NETLIST ?= $(TOP_HANDOFF)/tfe.v
FLAT_PIPE_NETLIST ?= $(PIPE_HANDOFF)/tfe_pipe.v
FLAT_TOP_SPEF_slow ?= $(TOP_HANDOFF)/tfe_slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP_HANDOFF)/tfe_fast.spef
FLAT_PIPE_SPEF_slow ?= $(PIPE_HANDOFF)/tfe_pipe_slow.spef
FLAT_PIPE_SPEF_fast ?= $(PIPE_HANDOFF)/tfe_pipe_fast.spef
FLAT_SDC_func ?= $(TOP_SDC_FUNC)
FLAT_SDC_mbist ?= $(TOP_SDC_MBIST)
FLAT_SDC_shift ?= $(TOP_SDC_SHIFT)

# The instances that each read of the partition's parasitics names
FLAT_PIPE_PATHS ?= u_pipe0 u_pipe1 u_pipe2 u_pipe3

# The specification's clock limits
# The sign-off limits file has no key for flat insertion delay or skew, so
# they stand here.
FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.6

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PIPE_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PIPE_SPEF_$(corner))) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)))

# $(1): mode, $(2): corner, $(3): pipe paths, $(4): settings that replace the above
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PIPE_NETLIST=$(FLAT_PIPE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PIPE_SPEF=$(FLAT_PIPE_SPEF_$(2)) FLAT_PIPE_PATHS='$(3)' \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) $(4) \
  $(PNR) scripts/flat_timing.tcl

# One session, whose exit status the summary reads afterwards
# $(1): mode, $(2): corner
define flat_run
$(FLAT)/$(1)_$(2).status: $(FLAT_INPUTS) FORCE
	@mkdir -p $$(@D)
	@echo "flat: session $(1) $(2), log in $(FLAT)/$(1)_$(2).log"
	@$$(call flat_session,$(1),$(2),$(FLAT_PIPE_PATHS)) > $(FLAT)/$(1)_$(2).log 2>&1; echo $$$$? > $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run,$(mode),$(corner)))))

# A core clock skew with derates over its limit alone does not fail the
# check while the pending list names it flat-skew-derates. Every other miss
# fails.
FLAT_PENDING ?= signoff/pending

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode)_$(corner).status))
	@rm -f $(FLAT)/summary.txt
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT)/$${mode}_$$corner.log; \
	    grep -h "^flat: $$mode $$corner " $$log | tee -a $(FLAT)/summary.txt; \
	    if [ "$$(cat $(FLAT)/$${mode}_$$corner.status)" != 0 ]; then \
	      status=1; \
	      grep -q "^flat: $$mode $$corner FAIL" $$log || \
	        echo "flat: $$mode $$corner FAIL the session stopped, see $$log" | tee -a $(FLAT)/summary.txt; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ] && grep -q '^flat-skew-derates ' $(FLAT_PENDING) && \
	   ! grep ' FAIL ' $(FLAT)/summary.txt | grep -v -q ' FAIL skew with derates: '; then \
	  echo "flat: the skew with derates is over its limit and listed in $(FLAT_PENDING) as flat-skew-derates"; \
	  status=0; \
	fi; \
	echo "flat: summary in $(FLAT)/summary.txt"; \
	exit $$status

# See the flat check fail when one read of the partition's parasitics names
# the wrong instance, so that u_pipe3 keeps none
# Then see the clock limits fail, each against an untouched session of the
# same inputs: a skew limit just under clk's skew with derates and over its
# skew, both limits just under reg_clk's figures, and reg_clk held at 0 so
# that it reaches none of its sinks.
flat-timing-test: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/test
	@log=$(FLAT)/test/wrong_instance.log; \
	if $(call flat_session,func,slow,u_pipe0 u_pipe1 u_pipe2 u_pipe1) > $$log 2>&1; then \
	  echo "flat-timing-test: the check passed with u_pipe3 left without parasitics"; exit 1; \
	fi; \
	if ! grep -q '^flat: func slow FAIL parasitics: u_pipe3 ' $$log; then \
	  echo "flat-timing-test: the check failed for another reason"; tail -n 5 $$log; exit 1; \
	fi; \
	echo "flat-timing-test: wrong instance fails: $$(grep -m1 '^flat: func slow FAIL parasitics: u_pipe3 ' $$log)"
	@printf 'source %s\nset_case_analysis 0 [get_ports reg_clk]\n' $(abspath $(FLAT_SDC_func)) > $(FLAT)/test/reg_clk_held.sdc
	@untouched=$(FLAT)/test/untouched.log; \
	echo "flat-timing-test: untouched session, log in $$untouched"; \
	env $(call flat_session,func,slow,$(FLAT_PIPE_PATHS)) > $$untouched 2>&1; \
	core=$$(sed -nE 's/^flat: func slow setup .* skew ([0-9.]+) ns \(([0-9.]+) ns with derates\)$$/\1 \2/p' $$untouched); \
	register=$$(sed -nE 's/^flat: func slow reg_clk insertion ([0-9.]+) ns skew ([0-9.]+) ns \(([0-9.]+) ns with derates\)$$/\1 \2 \3/p' $$untouched); \
	if [ -z "$$core" ] || [ -z "$$register" ]; then \
	  echo "flat-timing-test: the untouched session printed no figures for clk and reg_clk"; tail -n 5 $$untouched; exit 1; \
	fi; \
	read -r skew derated <<< "$$core"; \
	read -r register_insertion register_skew register_derated <<< "$$register"; \
	below() { awk -v figure=$$1 'BEGIN { printf "%.2f", figure - 0.01 }'; }; \
	planted() { \
	  name=$$1; log=$(FLAT)/test/$$1.log; \
	  if env $(call flat_session,func,slow,$(FLAT_PIPE_PATHS),$$2) > $$log 2>&1; then \
	    echo "flat-timing-test: $$name passed the check"; return 1; \
	  fi; \
	  shift 2; \
	  for line in "$$@"; do \
	    grep -q "^flat: func slow FAIL $$line$$" $$log || \
	      { echo "flat-timing-test: $$name failed without 'FAIL $$line'"; grep '^flat: func slow FAIL' $$log; return 1; }; \
	    ! grep -q "^flat: func slow FAIL $$line$$" $$untouched || \
	      { echo "flat-timing-test: the untouched session gives 'FAIL $$line' too"; return 1; }; \
	    echo "flat-timing-test: $$name fails: $$(grep -m1 "^flat: func slow FAIL $$line$$" $$log)"; \
	  done; \
	}; \
	if ! awk -v skew=$$skew -v derated=$$derated 'BEGIN { exit !(derated - skew >= 0.02) }'; then \
	  echo "flat-timing-test: clk's skew $$skew ns and skew with derates $$derated ns are too close to set a limit between them"; exit 1; \
	fi; \
	limit=$$(below $$derated); \
	planted derates "FLAT_SKEW_LIMIT=$$limit" "skew with derates: [0-9.]* ns, at most $$limit ns" || exit 1; \
	if grep -q '^flat: func slow FAIL skew: ' $(FLAT)/test/derates.log; then \
	  echo "flat-timing-test: derates also failed clk's skew, which is under $$limit ns"; exit 1; \
	fi; \
	insertion_limit=$$(below $$register_insertion); skew_limit=$$(below $$register_skew); \
	planted register_clock "FLAT_INSERTION_LIMIT=$$insertion_limit FLAT_SKEW_LIMIT=$$skew_limit" \
	  "reg_clk insertion: $$register_insertion ns, at most $$insertion_limit ns" \
	  "reg_clk skew: $$register_skew ns, at most $$skew_limit ns" || exit 1; \
	planted reg_clk_held "FLAT_SDC=$(FLAT)/test/reg_clk_held.sdc" "tree: reg_clk reaches none of its [0-9]* sinks" || exit 1
