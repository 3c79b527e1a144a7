# Supply nets and strap groups

# Join every cell and macro supply pin to VDD or VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD!?$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Hand back the top's TopMetal2 straps as {net centre width}, in die x
# Each tap position holds the north tap's net to the west and the other net to
# the east, each a group of six 25 um straps with 5 um between them.
proc top_strap_groups {die_width} {
  set strap_width 25.0
  set strap_pitch 30.0
  set straps_per_group 6
  set group_gap 10.0
  set span [expr {($straps_per_group - 1) * $strap_pitch + $strap_width}]
  set straps {}
  foreach share {0.1 0.3 0.5 0.7 0.9} north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS} {
    set centre [expr {round($share * $die_width * 10) / 10.0}]
    set west_edge [expr {$centre - $group_gap / 2 - $span}]
    set east_edge [expr {$centre + $group_gap / 2}]
    for {set k 0} {$k < $straps_per_group} {incr k} {
      lappend straps [list $north [expr {$west_edge + $strap_width / 2 + $k * $strap_pitch}] $strap_width]
      lappend straps [list $south [expr {$east_edge + $strap_width / 2 + $k * $strap_pitch}] $strap_width]
    }
  }
  return $straps
}
