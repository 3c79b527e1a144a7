# Partition stages

# Partition floorplan, pins, scan swap and grid
$(PIPE)/floorplan/stamp: FORCE
	$(call write_stamp,$(PIPE_NETLIST) $(PIPE_SDC_FUNC) $(PIPE_SDC_MBIST) flow/tfe_pipe/setup.tcl flow/tfe_pipe/floorplan.tcl $(FLOW_LIB),$(LAYOUT_MODES))

$(PIPE)/floorplan/tfe_pipe.odb $(PIPE)/floorplan/tfe_pipe.def &: $(PIPE)/floorplan/stamp
	$(call run_stage,flow/tfe_pipe/floorplan.tcl,$(PIPE_TIMING) DESIGN_NETLIST=$(PIPE_NETLIST) STAGE_OUTPUT=$(PIPE)/floorplan/tfe_pipe)

# Partition placement and timing repair
$(PIPE)/place/stamp: $(PIPE)/floorplan/tfe_pipe.odb FORCE
	$(call write_stamp,$(PIPE)/floorplan/tfe_pipe.odb $(PIPE_SDC_FUNC) $(PIPE_SDC_MBIST) flow/tfe_pipe/setup.tcl flow/tfe_pipe/place.tcl $(FLOW_LIB),$(LAYOUT_MODES))

$(PIPE)/place/tfe_pipe.odb $(PIPE)/place/tfe_pipe.def &: $(PIPE)/place/stamp
	$(call run_stage,flow/tfe_pipe/place.tcl,$(PIPE_TIMING) STAGE_INPUT=$(PIPE)/floorplan/tfe_pipe.odb STAGE_OUTPUT=$(PIPE)/place/tfe_pipe)

# Partition views for the top, one corner a session
# The views are written from the functional constraints without their driving
# cells, which would otherwise be counted into every arc of the model.
$(PIPE)/abstract/func_views.sdc: $(PIPE_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PIPE)/abstract/stamp: $(PIPE)/place/tfe_pipe.odb $(PIPE)/abstract/func_views.sdc FORCE
	$(call write_stamp,$(PIPE)/place/tfe_pipe.odb $(PIPE)/abstract/func_views.sdc flow/tfe_pipe/setup.tcl $(FLOW_LIB),func)

PIPE_VIEWS := MODES=func SDC_FUNC=$(PIPE)/abstract/func_views.sdc STAGE_INPUT=$(PIPE)/place/tfe_pipe.odb

$(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib &: $(PIPE)/abstract/stamp
	$(call run_stage,<(printf 'source flow/tfe_pipe/setup.tcl\nsource flow/lib/abstract.tcl\nwrite_block_views $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib {Metal1 Metal2 Metal3 Metal4 Metal5}\n'),$(PIPE_VIEWS) CORNER=slow)

$(PIPE)/abstract/tfe_pipe_%.lib: $(PIPE)/abstract/stamp $(PIPE)/abstract/tfe_pipe_slow.lib
	$(call run_stage,<(printf 'source flow/tfe_pipe/setup.tcl\nsource flow/lib/abstract.tcl\nwrite_block_views {} $@ {}\n'),$(PIPE_VIEWS) CORNER=$*)

