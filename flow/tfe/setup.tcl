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

# Read the libraries of the further corners that EXTRA_CORNERS names
# Hold is repaired with the fast corner loaded beside the slow one. Every
# library must be read before the first scene is defined.
set extra_corners {}
if {[info exists ::env(EXTRA_CORNERS)]} {
  set extra_corners $::env(EXTRA_CORNERS)
}
set extra_libraries {}
foreach extra $extra_corners {
  set files [read_kit_libs $extra $macros]
  read_liberty $::env(PIPE_LIB_DIR)/tfe_pipe_$extra.lib
  dict set extra_libraries $extra [concat $files [list $::env(PIPE_LIB_DIR)/tfe_pipe_$extra.lib]]
}

# Read the netlist, or the database of the stage before
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_kit_lefs $macros
  read_lef $::env(PIPE_LEF)
  read_verilog $::env(DESIGN_NETLIST)
  link_design $design
}

# Time each mode at that corner, and at the further corners
read_timing_modes $corner $libraries
apply_kit_settings
foreach extra $extra_corners {
  foreach mode $::env(MODES) {
    define_scene ${mode}_$extra -mode $mode -liberty [dict get $extra_libraries $extra]
  }
}
set_mode [lindex $::env(MODES) 0]

# Route signals up to Metal5 and keep TopMetal2 for the supply
set signal_layers Metal2-Metal5
if {[info exists ::env(STAGE_INPUT)]} {
  set_routing_layers -signal $signal_layers
}
