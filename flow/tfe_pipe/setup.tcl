# Partition setup

source [file join [file dirname [info script]] .. lib kit.tcl]

set design tfe_pipe
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Read the libraries of one corner, the slow one unless CORNER names another
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set libraries [read_kit_libs $corner $macros]

# Read the libraries of the further corners that EXTRA_CORNERS names
# Hold is repaired with the fast corner loaded beside the slow one. Every
# library must be read before the first scene is defined.
set extra_corners {}
if {[info exists ::env(EXTRA_CORNERS)]} {
  set extra_corners $::env(EXTRA_CORNERS)
}
set extra_libraries {}
foreach extra $extra_corners {
  dict set extra_libraries $extra [read_kit_libs $extra $macros]
}

# Read the netlist, or the database of the stage before
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_kit_lefs $macros
  read_verilog $::env(DESIGN_NETLIST)
  link_design $design
}

# Time each mode at that corner
read_timing_modes $corner $libraries
apply_kit_settings

# Time each mode at the further corners too
foreach extra $extra_corners {
  foreach mode $::env(MODES) {
    define_scene ${mode}_$extra -mode $mode -liberty [dict get $extra_libraries $extra]
  }
}
set_mode [lindex $::env(MODES) 0]

# Route signals up to Metal5 and keep TopMetal1 for the supply pins
set signal_layers Metal2-Metal5
if {[info exists ::env(STAGE_INPUT)]} {
  set_routing_layers -signal $signal_layers
}
