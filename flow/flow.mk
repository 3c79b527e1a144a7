# Layout flow through placement

PIPE_NETLIST ?= build/synth/tfe_pipe/synth.v
PIPE_SDC_FUNC ?= constraints/tfe_pipe_func.sdc
PIPE_SDC_MBIST ?= constraints/tfe_pipe_mbist.sdc
TOP_NETLIST ?= build/synth/tfe/synth.v
TOP_SDC_FUNC ?= constraints/tfe_func.sdc
TOP_SDC_MBIST ?= constraints/tfe_mbist.sdc
LAYOUT_MODES := func mbist

PIPE := build/tfe_pipe
TOP := build/tfe
FLOW_LIB := $(wildcard flow/lib/*.tcl) $(PNR_STEPS)
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: place place-pipe place-top abstract-pipe picture check-floorplan check-floorplan-test FORCE

place: place-pipe place-top
place-pipe: $(PIPE)/place/tfe_pipe.odb
# The top's sign-off runs read every corner's view of the partition
place-top: $(TOP)/place/tfe.odb abstract-pipe
abstract-pipe: $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_typ.lib $(PIPE)/abstract/tfe_pipe_fast.lib
picture: $(PIPE)/place/tfe_pipe.png $(TOP)/place/tfe.png

# Rewrite a stamp of hashes only when the content changed
# A stage depends on its stamp alone, so it reruns only when the content of an
# input changes, whatever the files' dates. $(1): files, $(2): settings that
# count as inputs too.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run one stage of the router's sessions, keeping its log
# $(1): script, $(2): environment settings
define run_stage
	@echo "layout: $@"
	@rm -f $@
	@$(2) $(PNR) $(1) > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }
	@grep -h '^floorplan:\|^timing:\|^scan: chain 0\|^grid:\|^Design area\|^views:' $(basename $@).log || true
endef

PIPE_TIMING := MODES='$(LAYOUT_MODES)' SDC_FUNC=$(PIPE_SDC_FUNC) SDC_MBIST=$(PIPE_SDC_MBIST)
TOP_TIMING := MODES='$(LAYOUT_MODES)' SDC_FUNC=$(TOP_SDC_FUNC) SDC_MBIST=$(TOP_SDC_MBIST)

include flow/pipe.mk
include flow/top.mk

# Pictures, drawn from the DEF by the viewer
PIPE_PICTURE_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_PICTURE_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PIPE)/abstract/tfe_pipe.lef

$(PIPE)/%/tfe_pipe.png: $(PIPE)/%/tfe_pipe.def
	QT_QPA_PLATFORM=offscreen $(VIEW) <(printf 'source flow/lib/picture.tcl\nsave_layout_picture {$(PIPE_PICTURE_LEFS)} $< $@ 2400\n') > $(@D)/picture.log 2>&1
	@echo "picture: $@"

$(TOP)/%/tfe.png: $(TOP)/%/tfe.def $(PIPE)/abstract/tfe_pipe.lef
	QT_QPA_PLATFORM=offscreen $(VIEW) <(printf 'source flow/lib/picture.tcl\nsave_layout_picture {$(TOP_PICTURE_LEFS)} $< $@ 1600\n') > $(@D)/picture.log 2>&1
	@echo "picture: $@"

# Pictures for the documents, from the final layouts
# doc/images holds what this target draws: the top small enough to read at a
# glance, the partition, and the top's strip between u_pipe1 and u_pipe2 with
# its cells and the fill buffer's four macros, supplies and fill cells left
# out so that the cells show.
.PHONY: pictures
pictures: $(PIPE)/final/tfe_pipe.def $(TOP)/final/tfe.def $(PIPE)/abstract/tfe_pipe.lef
	@mkdir -p build/pictures doc/images
	QT_QPA_PLATFORM=offscreen $(VIEW) <(printf 'source flow/lib/picture.tcl\nsave_layout_picture {$(TOP_PICTURE_LEFS)} $(TOP)/final/tfe.def doc/images/tfe.png 480\n') > build/pictures/tfe.log 2>&1
	QT_QPA_PLATFORM=offscreen $(VIEW) <(printf 'source flow/lib/picture.tcl\nsave_layout_picture {$(TOP_PICTURE_LEFS)} $(TOP)/final/tfe.def doc/images/tfe_strip.png 1600 strip {Nets/Power Nets/Ground {Instances/Physical/*}}\n') > build/pictures/tfe_strip.log 2>&1
	QT_QPA_PLATFORM=offscreen $(VIEW) <(printf 'source flow/lib/picture.tcl\nsave_layout_picture {$(PIPE_PICTURE_LEFS)} $(PIPE)/final/tfe_pipe.def doc/images/tfe_pipe.png 1200\n') > build/pictures/tfe_pipe.log 2>&1
	@ls -l doc/images

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PIPE)/place/tfe_pipe.def $(TOP)/place/tfe.def $(PIPE)/abstract/tfe_pipe.lef
	$(PNR) <(printf 'set level tfe_pipe\nset def $(PIPE)/place/tfe_pipe.def\nsource scripts/check_floorplan.tcl\n')
	$(PNR) <(printf 'set level tfe\nset def $(TOP)/place/tfe.def\nset pipe_lef $(PIPE)/abstract/tfe_pipe.lef\nsource scripts/check_floorplan.tcl\n')

# See the check fail on a placed partition with planted faults
# Each fault is planted by the check itself in the design that it reads, and
# must fail the check that it names.
FLOORPLAN_FAULTS := macro_off_grid:macros macro_overlap:macros macro_outside:macros \
  macro_abutted:macro_gap macro_flipped:orientation pin_side:pins supply_open:supply input_undriven:inputs
check-floorplan-test: $(PIPE)/place/tfe_pipe.def
	@mkdir -p build/tests
	@for case in $(FLOORPLAN_FAULTS); do \
	  fault=$${case%%:*}; check=$${case##*:}; log=build/tests/check_floorplan_$$fault.log; \
	  if $(PNR) <(printf 'set level tfe_pipe\nset def $<\nset plant %s\nsource scripts/check_floorplan.tcl\n' $$fault) > $$log 2>&1; then \
	    echo "check-floorplan-test: $$fault passed the check"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$check:" $$log; then \
	    echo "check-floorplan-test: $$fault did not fail $$check"; tail -n 5 $$log; exit 1; \
	  fi; \
	  echo "check-floorplan-test: $$fault fails $$check: $$(grep -m1 "^FAIL $$check:" $$log)"; \
	done

FORCE:
include flow/checks.mk
include flow/handoff.mk

# Nets that cross the fill buffer's macro block, and how many go round it
.PHONY: buffer-crossings
buffer-crossings: $(TOP)/final/tfe.odb
	@mkdir -p build/crossings
	@CROSSINGS_DB=$< $(PNR) flow/tfe/crossings.tcl > build/crossings/tfe.log 2>&1 || { tail -n 5 build/crossings/tfe.log; exit 1; }
	@grep '^crossings:' build/crossings/tfe.log
