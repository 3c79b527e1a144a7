# Tool commands of the flow
#
# Every other make file names the tools only through these variables.

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Placement and routing, and its database viewer for pictures
# Every router session gets the path of the steps that the router runs by
# commands of its own (router_steps.tcl), which the layout scripts source.
PNR_STEPS := tools/router_steps.tcl
PNR := ROUTER_STEPS=$(CURDIR)/$(PNR_STEPS) laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEW := openroad -no_init -no_splash -exit

# Static drop solver of the top's floorplan and placement
# laypnr's analyze_power_grid read 0.88% on VDD where OpenROAD's, which the
# sign-off runs, read 0.61% on release 1.0's final layout with the same taps,
# resistances and instance powers, so the layout's drop check uses OpenROAD.
DROP_SOLVER := openroad -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM := poppy sim
SIM_VERILATE := poppy verilate

# Equivalence
EQUIV := eqcheck
