# Top stages

# Partition power at the sustained rate, for the top's drop checks
# The power is taken from the database that the partition's views come from,
# so that its clock tree counts.
PIPE_POWER_SOURCE := $(or $(PIPE_VIEW_SOURCE),$(PIPE)/place/tfe_pipe.odb)

$(TOP)/power/stamp: $(PIPE_POWER_SOURCE) FORCE
	$(call write_stamp,$(PIPE_POWER_SOURCE) $(PIPE_SDC_FUNC) flow/tfe_pipe/setup.tcl flow/tfe/pipe_power.tcl $(FLOW_LIB),func)

$(TOP)/power/pipe_power.txt: $(TOP)/power/stamp
	$(call run_stage,flow/tfe/pipe_power.tcl,MODES=func SDC_FUNC=$(PIPE_SDC_FUNC) STAGE_INPUT=$(PIPE_POWER_SOURCE) POWER_FILE=$@)

# Static drop of the floorplan and the placement
# The drop is solved from the stage's DEF, taps and instance powers, at the
# power of the sustained activity, which stands for 1.25 times the sustained
# run's power. The budget is the top's share of the 2% limit at that power.
TOP_DROP_BUDGET ?= 1.5
TOP_DROP_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PIPE)/abstract/tfe_pipe.lef
TOP_DROP_INPUTS := flow/tfe/drop.tcl $(TOP_DROP_LEFS)

# Solve one stage's drop and stop the stage over the budget
# Over the budget, or with no figure, the stage's database and DEF are
# removed, so that no later stage starts from them and the stage runs again.
# $(1): stage folder
define top_drop
	@DROP_LEFS='$(TOP_DROP_LEFS)' DROP_DEF=$(1)/tfe.def DROP_FOLDER=$(1) DROP_BUDGET=$(TOP_DROP_BUDGET) \
	  $(DROP_SOLVER) flow/tfe/drop.tcl > $(1)/drop.log 2>&1; status=$$?; \
	  grep -h '^power:\|^grid:\|^FAIL' $(1)/drop.log; \
	  if [ $$status -ne 0 ] || [ $$(grep -c '^grid: V[DS][DS] worst drop' $(1)/drop.log) -ne 2 ]; then \
	    grep -q '^FAIL' $(1)/drop.log || { echo "FAIL grid: no drop figure for both nets in $(1)/drop.log"; tail -n 20 $(1)/drop.log; }; \
	    rm -f $(1)/tfe.odb $(1)/tfe.def; exit 1; \
	  fi
endef

# Top floorplan with the four partitions, grid and drop check
$(TOP)/floorplan/stamp: $(TOP_NETLIST) $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_MBIST) $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt flow/tfe/setup.tcl flow/tfe/floorplan.tcl $(FLOW_LIB) $(TOP_DROP_INPUTS),$(LAYOUT_MODES) drop $(TOP_DROP_BUDGET))

TOP_VIEWS := PIPE_LEF=$(PIPE)/abstract/tfe_pipe.lef PIPE_LIB_DIR=$(PIPE)/abstract PIPE_POWER=$(TOP)/power/pipe_power.txt

$(TOP)/floorplan/tfe.odb $(TOP)/floorplan/tfe.def &: $(TOP)/floorplan/stamp
	$(call run_stage,flow/tfe/floorplan.tcl,$(TOP_TIMING) $(TOP_VIEWS) DESIGN_NETLIST=$(TOP_NETLIST) STAGE_OUTPUT=$(TOP)/floorplan/tfe)
	$(call top_drop,$(TOP)/floorplan)

# Top placement of the strip's cells, with the drop checked again
$(TOP)/place/stamp: $(TOP)/floorplan/tfe.odb $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib FORCE
	$(call write_stamp,$(TOP)/floorplan/tfe.odb $(TOP_SDC_FUNC) $(TOP_SDC_MBIST) $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt flow/tfe/setup.tcl flow/tfe/place.tcl $(FLOW_LIB) $(TOP_DROP_INPUTS),$(LAYOUT_MODES) drop $(TOP_DROP_BUDGET))

$(TOP)/place/tfe.odb $(TOP)/place/tfe.def &: $(TOP)/place/stamp
	$(call run_stage,flow/tfe/place.tcl,$(TOP_TIMING) $(TOP_VIEWS) STAGE_INPUT=$(TOP)/floorplan/tfe.odb STAGE_OUTPUT=$(TOP)/place/tfe)
	$(call top_drop,$(TOP)/place)

# See the floorplan stop on a drop over its budget
# Each case runs the power and floorplan stages into a folder of its own. The
# untouched case keeps the top's share and must pass without a FAIL line. The
# low case sets the budget 0.01 points under the untouched VDD figure and must
# stop with a FAIL line for VDD, leaving no database behind.
DROP_TEST := build/tests/drop_estimate
.PHONY: drop-estimate-test
drop-estimate-test:
	@rm -rf $(DROP_TEST)
	@mkdir -p $(DROP_TEST)
	@$(MAKE) --no-print-directory TOP=$(DROP_TEST)/untouched $(DROP_TEST)/untouched/floorplan/tfe.odb > $(DROP_TEST)/untouched.log 2>&1 || \
	  { echo "drop-estimate-test: the untouched floorplan failed"; tail -n 20 $(DROP_TEST)/untouched.log; exit 1; }
	@if grep -q '^FAIL' $(DROP_TEST)/untouched.log || [ $$(grep -c '^grid: V[DS][DS] worst drop' $(DROP_TEST)/untouched.log) -ne 2 ]; then \
	  echo "drop-estimate-test: the untouched floorplan gave a FAIL line or no figure"; grep '^grid:\|^FAIL' $(DROP_TEST)/untouched.log; exit 1; \
	fi
	@grep '^grid: V[DS][DS] worst drop' $(DROP_TEST)/untouched.log | sed 's/^/drop-estimate-test: untouched gives /'
	@share=$$(sed -n 's/^grid: VDD worst drop [0-9.]* mV, \([0-9.]*\)%.*/\1/p' $(DROP_TEST)/untouched.log); \
	  budget=$$(awk -v share=$$share 'BEGIN { printf "%.2f", share - 0.01 }'); \
	  echo "drop-estimate-test: low budget $$budget%"; \
	  if $(MAKE) --no-print-directory TOP=$(DROP_TEST)/low TOP_DROP_BUDGET=$$budget $(DROP_TEST)/low/floorplan/tfe.odb > $(DROP_TEST)/low.log 2>&1; then \
	    echo "drop-estimate-test: the low budget passed the floorplan"; exit 1; fi; \
	  if ! grep -q "^FAIL grid: VDD drop [0-9.]*% is over the top's $$budget%" $(DROP_TEST)/low.log; then \
	    echo "drop-estimate-test: the low budget failed for another reason"; tail -n 20 $(DROP_TEST)/low.log; exit 1; fi; \
	  if [ -e $(DROP_TEST)/low/floorplan/tfe.odb ]; then \
	    echo "drop-estimate-test: the stopped floorplan left its database"; exit 1; fi; \
	  echo "drop-estimate-test: low budget stops the floorplan: $$(grep -m1 '^FAIL grid:' $(DROP_TEST)/low.log)"

# Every stage from the tree on times the shift mode too, whose chains need
# hold repair, and loads the fast corner beside the slow one for hold.
TOP_SDC_SHIFT ?= constraints/tfe_shift.sdc
TOP_ALL_MODES := func mbist shift
TOP_TREE_TIMING := MODES='$(TOP_ALL_MODES)' SDC_FUNC=$(TOP_SDC_FUNC) SDC_MBIST=$(TOP_SDC_MBIST) SDC_SHIFT=$(TOP_SDC_SHIFT) EXTRA_CORNERS=fast
TOP_TREE_INPUTS := $(TOP_SDC_FUNC) $(TOP_SDC_MBIST) $(TOP_SDC_SHIFT) $(PIPE)/abstract/tfe_pipe_slow.lib \
  $(PIPE)/abstract/tfe_pipe_fast.lib flow/tfe/setup.tcl $(FLOW_LIB)

# Top stages after placement, each on the database of the one before
# $(1): stage folder, $(2): folder of the stage before, $(3): script
define top_stage
$(TOP)/$(1)/stamp: $(TOP)/$(2)/tfe.odb $(PIPE)/abstract/tfe_pipe_slow.lib $(PIPE)/abstract/tfe_pipe_fast.lib FORCE
	$$(call write_stamp,$(TOP)/$(2)/tfe.odb $(TOP_TREE_INPUTS) flow/tfe/$(3).tcl,$(TOP_ALL_MODES) fast)

$(TOP)/$(1)/tfe.odb $(TOP)/$(1)/tfe.def &: $(TOP)/$(1)/stamp
	$$(call run_stage,flow/tfe/$(3).tcl,$(TOP_TREE_TIMING) $(TOP_VIEWS) STAGE_INPUT=$(TOP)/$(2)/tfe.odb STAGE_OUTPUT=$(TOP)/$(1)/tfe)
	@grep -h '^tree:\|^antenna:\|^route:\|^eco:\|^finish:\|^clock:' $(TOP)/$(1)/tfe.log || true
endef

# Clock trees with setup and hold repair, global route with antenna repair
# and fill, detailed route, the routed tree evened out, the ECO on the routed
# database with sign-off's parasitics of it, and the final database
$(eval $(call top_stage,clock,place,clock))
$(eval $(call top_stage,global_route,clock,global_route))
$(eval $(call top_stage,route,global_route,route))

# Sign-off's parasitics of the evened layout, on which the ECO judges the
# strip's clock tree and the outputs' hold
# The run reads every file that the top's sign-off configuration names for
# the partition: its abstract, its layout and its timing view of each corner.
TOP_EVEN_SIGNOFF := $(TOP)/even/signoff
TOP_SIGNOFF_PIPE_VIEWS := $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/final/tfe_pipe.gds \
  $(PIPE)/abstract/tfe_pipe_slow.lib $(PIPE)/abstract/tfe_pipe_typ.lib $(PIPE)/abstract/tfe_pipe_fast.lib
$(TOP)/even/parasitics.stamp: $(TOP)/even/tfe.def $(TOP_SIGNOFF_PIPE_VIEWS) FORCE
	$(call write_stamp,$(TOP)/even/tfe.def signoff/tfe.toml signoff/tfe.limits.toml $(TOP_SIGNOFF_PIPE_VIEWS),parasitics)

$(TOP_EVEN_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_EVEN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: $(TOP)/even/parasitics.stamp
	@echo "layout: sign-off's parasitics of $(TOP)/even/tfe.def"
	@signoff run signoff/tfe.toml -D layout=even --only parasitics -j $(THREADS) --out $(TOP_EVEN_SIGNOFF) \
	  > $(TOP)/even/signoff.log 2>&1 || { tail -n 20 $(TOP)/even/signoff.log; exit 1; }
	@tail -n 2 $(TOP)/even/signoff.log

# The ECO on the routed database, which reads them
TOP_ECO_PARASITICS := $(TOP_EVEN_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_EVEN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
$(TOP)/eco/stamp: $(TOP)/even/tfe.odb $(TOP_ECO_PARASITICS) $(PIPE)/abstract/tfe_pipe_slow.lib $(PIPE)/abstract/tfe_pipe_fast.lib FORCE
	$(call write_stamp,$(TOP)/even/tfe.odb $(TOP_ECO_PARASITICS) $(TOP_TREE_INPUTS) flow/tfe/eco.tcl,$(TOP_ALL_MODES) fast)

$(TOP)/eco/tfe.odb $(TOP)/eco/tfe.def &: $(TOP)/eco/stamp
	$(call run_stage,flow/tfe/eco.tcl,$(TOP_TREE_TIMING) $(TOP_VIEWS) SIGNOFF_PARASITICS=$(TOP_EVEN_SIGNOFF)/parasitics STAGE_INPUT=$(TOP)/even/tfe.odb STAGE_OUTPUT=$(TOP)/eco/tfe)
	@grep -h '^tree:\|^eco:\|^skew:' $(TOP)/eco/tfe.log || true

# The routed tree is evened with the slow corner alone, ahead of the ECO
$(TOP)/even/stamp: $(TOP)/route/tfe.odb $(PIPE)/abstract/tfe_pipe_slow.lib $(PIPE)/abstract/tfe_pipe_fast.lib FORCE
	$(call write_stamp,$(TOP)/route/tfe.odb $(TOP_TREE_INPUTS) flow/tfe/even.tcl,$(TOP_ALL_MODES))

$(TOP)/even/tfe.odb $(TOP)/even/tfe.def &: $(TOP)/even/stamp
	$(call run_stage,flow/tfe/even.tcl,MODES='$(TOP_ALL_MODES)' SDC_FUNC=$(TOP_SDC_FUNC) SDC_MBIST=$(TOP_SDC_MBIST) SDC_SHIFT=$(TOP_SDC_SHIFT) $(TOP_VIEWS) STAGE_INPUT=$(TOP)/route/tfe.odb STAGE_OUTPUT=$(TOP)/even/tfe)
	@grep -h '^tree:' $(TOP)/even/tfe.log || true
$(eval $(call top_stage,final,eco,finish))

.PHONY: clock-top route-top final-top
clock-top: $(TOP)/clock/tfe.odb
route-top: $(TOP)/route/tfe.odb
final-top: $(TOP)/final/tfe.def $(TOP)/final/tfe.gds

# Top GDS, with the partition's, the cells' and the buffer macros' layouts
TOP_GDS_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PIPE)/abstract/tfe_pipe.lef
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds)) \
  $(PIPE)/final/tfe_pipe.gds

$(TOP)/final/tfe.gds: $(TOP)/final/tfe.def $(PIPE)/final/tfe_pipe.gds $(PIPE)/abstract/tfe_pipe.lef
	@echo "layout: $@"
	strm2gds --lefdef-no-implicit-lef --lefdef-lefs=$(subst $(space),$(comma),$(TOP_GDS_LEFS)) \
	  --lefdef-macro-resolution-mode=2 --lefdef-lef-layouts=$(subst $(space),$(comma),$(TOP_GDS_CELLS)) \
	  --lefdef-map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $< $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@echo "gds: wrote $@ from $(words $(TOP_GDS_CELLS)) layouts"
