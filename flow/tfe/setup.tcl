# Top setup

source [file join [file dirname [info script]] .. lib kit.tcl]

set design tfe
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the libraries of one corner, the partition's view among them
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set libraries [read_kit_libs $corner $macros]
set pipe_view $::env(PIPE_LIB_DIR)/tfe_pipe_$corner.lib
read_liberty $pipe_view
lappend libraries $pipe_view

# Read the netlist, or the database of the stage before
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_kit_lefs $macros
  read_lef $::env(PIPE_LEF)
  read_verilog $::env(DESIGN_NETLIST)
  link_design $design
}

# Time each mode at that corner
read_timing_modes $corner $libraries
apply_kit_settings

# Route signals up to Metal5 and keep TopMetal2 for the supply
set signal_layers Metal2-Metal5
if {[info exists ::env(STAGE_INPUT)]} {
  set_routing_layers -signal $signal_layers
}
