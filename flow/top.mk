# Top stages

# Partition power at the sustained rate, for the top's drop checks
$(TOP)/power/stamp: $(PIPE)/place/tfe_pipe.odb FORCE
	$(call write_stamp,$(PIPE)/place/tfe_pipe.odb $(PIPE_SDC_FUNC) flow/tfe_pipe/setup.tcl flow/tfe/pipe_power.tcl $(FLOW_LIB),func)

$(TOP)/power/pipe_power.txt: $(TOP)/power/stamp
	$(call run_stage,flow/tfe/pipe_power.tcl,MODES=func SDC_FUNC=$(PIPE_SDC_FUNC) STAGE_INPUT=$(PIPE)/place/tfe_pipe.odb POWER_FILE=$@)

# Top floorplan with the four partitions, grid and drop check
$(TOP)/floorplan/stamp: $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_MBIST) $(PIPE)/abstract/tfe_pipe.lef $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt flow/tfe/setup.tcl flow/tfe/floorplan.tcl $(FLOW_LIB),$(LAYOUT_MODES))

TOP_VIEWS := PIPE_LEF=$(PIPE)/abstract/tfe_pipe.lef PIPE_LIB_DIR=$(PIPE)/abstract PIPE_POWER=$(TOP)/power/pipe_power.txt

$(TOP)/floorplan/tfe.odb $(TOP)/floorplan/tfe.def &: $(TOP)/floorplan/stamp
	$(call run_stage,flow/tfe/floorplan.tcl,$(TOP_TIMING) $(TOP_VIEWS) DESIGN_NETLIST=$(TOP_NETLIST) STAGE_OUTPUT=$(TOP)/floorplan/tfe)

# Top placement of the strip's cells
$(TOP)/place/stamp: $(TOP)/floorplan/tfe.odb FORCE
	$(call write_stamp,$(TOP)/floorplan/tfe.odb $(TOP_SDC_FUNC) $(TOP_SDC_MBIST) $(PIPE)/abstract/tfe_pipe_slow.lib $(TOP)/power/pipe_power.txt flow/tfe/setup.tcl flow/tfe/place.tcl $(FLOW_LIB),$(LAYOUT_MODES))

$(TOP)/place/tfe.odb $(TOP)/place/tfe.def &: $(TOP)/place/stamp
	$(call run_stage,flow/tfe/place.tcl,$(TOP_TIMING) $(TOP_VIEWS) STAGE_INPUT=$(TOP)/floorplan/tfe.odb STAGE_OUTPUT=$(TOP)/place/tfe)

