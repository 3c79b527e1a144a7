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

$(HANDOFF_WORK)/tfe/netlist.stamp: $(TOP)/final/tfe.odb FORCE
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

# Every file of both levels, and their digests
# The work folder holds stamps and logs and is not part of the hand-off.
handoff_level = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_level,tfe_pipe) $(call handoff_level,tfe)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: $@ changed"; fi

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), digests in $<"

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

# $(1): mode, $(2): corner, $(3): pipe paths
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PIPE_NETLIST=$(FLAT_PIPE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PIPE_SPEF=$(FLAT_PIPE_SPEF_$(2)) FLAT_PIPE_PATHS='$(3)' \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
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
	echo "flat: summary in $(FLAT)/summary.txt"; \
	exit $$status

# See the flat check fail when one read of the partition's parasitics names
# the wrong instance, so that u_pipe3 keeps none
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
