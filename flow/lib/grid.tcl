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
# the east, each a group of eight 19 um straps on a 30 um pitch, counted out
# from the tap position. The straps fill 63% of any stretch of a group, within
# the layer's density limit of 70% in every 200 um window.
proc top_strap_groups {die_width} {
  set strap_width 19.0
  set strap_pitch 30.0
  set straps_per_group 8
  set inner_offset 17.5
  set straps {}
  foreach share {0.1 0.3 0.5 0.7 0.9} north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS} {
    set centre [expr {round($share * $die_width * 10) / 10.0}]
    for {set k 0} {$k < $straps_per_group} {incr k} {
      set outer [expr {$straps_per_group - 1 - $k}]
      lappend straps [list $north [expr {$centre - $inner_offset - $outer * $strap_pitch}] $strap_width]
      lappend straps [list $south [expr {$centre + $inner_offset + $k * $strap_pitch}] $strap_width]
    }
  }
  return $straps
}
