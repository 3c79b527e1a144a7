# Partition power for the top's drop check

source [file join [file dirname [info script]] .. tfe_pipe setup.tcl]
source [file join [file dirname [info script]] .. lib top_power.tcl]

# Price the placed partition's cells and macros at the sustained rate
estimate_parasitics -placement
set_sustained_activity
set block [ord::get_db_block]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_power [instances_power $macros]
set cell_power [instances_power $cells]
puts [format "power: partition cells %.1f mW, %d macros %.1f mW, %.1f mW in all" \
  [expr {$cell_power * 1e3}] [llength $macros] [expr {$macro_power * 1e3}] \
  [expr {($cell_power + $macro_power) * 1e3}]]

set handle [open $::env(POWER_FILE) w]
puts $handle [format "%.6f" [expr {$cell_power + $macro_power}]]
close $handle
