# Synthesis of both levels

SYNTH_DIR := build/synth
SYNTH_LEVELS := tfe_pipe tfe

SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_VIEWS := \
  $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Each level's design description, constraints and sources
synth_design = $(if $(filter tfe,$(1)),design.json,designs/$(1).json)
synth_sdc = constraints/$(1)_func.sdc
synth_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call synth_design,$(1)))

.PHONY: synth synth-force
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256
synth: $(foreach level,$(SYNTH_LEVELS),$(SYNTH_DIR)/$(level)/synth.v)
	@for level in $(SYNTH_LEVELS); do echo "synth: $$level"; cat $(SYNTH_DIR)/$$level/counts.txt; done

# Stamp the content of every input; the stamp changes only when one of them does.
# The list of sources is part of the stamp, so the rest of a design description
# (its bench, say) causes no new build.
$(SYNTH_DIR)/%/inputs.sha256: synth-force
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum tools/synth.tcl tools/synth.mk /opt/signoff/sdc.tcl \
	    $(call synth_sdc,$*) $(call synth_sources,$*) $(SYNTH_VIEWS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: $* inputs changed"; fi

$(SYNTH_DIR)/%/synth.v $(SYNTH_DIR)/%/counts.txt: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synth: building $*, log in $(SYNTH_DIR)/$*/synth.log"
	@$(SYNTH) $(SYNTH_SCRIPT) $* $(SYNTH_DIR)/$* $(call synth_sdc,$*) $(THREADS) $(call synth_sources,$*) \
	    > $(SYNTH_DIR)/$*/synth.log 2>&1; status=$$?; \
	  grep -E '^synth:|FLOW-04[012]|ERROR' $(SYNTH_DIR)/$*/synth.log; exit $$status
