# Power at the sustained run's rate

# Set the activity of the sustained run on every cell and macro
# Every signal pin toggles in a fifth of the core clock's cycles, an estimate
# for busy data paths with all pipes at full rate and the fill port busy
# every cycle. Every macro port is enabled in every cycle: a single-port
# macro reads, and the fill buffer's macros take one write on port A and one
# read on port B, which bounds the buffer's reads from above. The drop checks
# take the power at these rates as 1.25 times the sustained run's power and
# apply no further factor, because on release 1.0 it came to about 1.2 times
# the sign-off power on that basis.
proc set_sustained_activity {} {
  set_power_activity -global -activity 0.2 -duty 0.5
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
      continue
    }
    set name [$inst getName]
    if {[string match RM_IHPSG13_2P_* $master]} {
      set duties {A_MEN 1 A_WEN 1 A_REN 0 B_MEN 1 B_WEN 0 B_REN 1}
    } else {
      set duties {A_MEN 1 A_WEN 0 A_REN 1}
    }
    foreach {pin duty} $duties {
      set_power_activity -pins [get_pins $name/$pin] -activity 0.0 -duty $duty
    }
  }
}

# Hand back the power in watts of a list of instances at the first scene
proc instances_power {insts} {
  set scene [lindex [get_scenes] 0]
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
  }
  return $total
}

# Write the taps and the power of every placed instance for the drop solver
# Each partition draws the power of its own database. Names lose the escapes
# of the database, so that they match whatever the solver's DEF reader gives.
proc write_drop_inputs {folder pipe_power} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set handle [open $folder/taps_$net.csv w]
    foreach bpin [[$block findBTerm $net] getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      puts $handle [format "%.3f, %.3f, %.1f, %.2f" \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [ord::dbu_to_microns [$box getDX]] [expr {$net eq "VDD" ? 1.08 : 0.0}]]
    }
    close $handle
  }

  set scene [lindex [get_scenes] 0]
  set handle [open $folder/power.tsv w]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "tfe_pipe"} {
      set power $pipe_power
    } else {
      set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    }
    puts $handle "[string map {\\ {}} [$inst getName]]\t$power"
  }
  close $handle
}

# Hand back the straps that feed each net halfway between its groups
# Between two groups of one net lie two groups of the other, and the gap of
# about 98 um between those holds two straps of the first net, 50 um apart.
# They halve the longest run of the strip's rails between feeds, and cross
# the buffer macros where these would otherwise have straps of one net alone
# above them. The list is {net centre width}, in die x.
proc top_gap_straps {die_width} {
  set straps [lsort -real -index 1 [top_strap_groups $die_width]]
  set gap_straps {}
  for {set k 1} {$k < [llength $straps]} {incr k} {
    lassign [lindex $straps [expr {$k - 1}]] west_net west_centre width
    lassign [lindex $straps $k] east_net east_centre
    set gap [expr {$east_centre - $west_centre - $width}]
    if {$west_net ne $east_net || $gap < 60.0} {
      continue
    }
    set net [expr {$west_net eq "VDD" ? "VSS" : "VDD"}]
    set middle [expr {($west_centre + $east_centre) / 2}]
    lappend gap_straps [list $net [expr {$middle - 25.0}] $width] [list $net [expr {$middle + 25.0}] $width]
  }
  return $gap_straps
}

# Hand back the spurs that feed each group's other net, as {net centre}
# A spur stands in the second, fourth and sixth of the seven gaps of every
# group, counted from the tap position, so that the other net's rails are fed
# at most about 80 um apart under the group.
proc top_feed_spurs {die_width} {
  set strap_pitch 30.0
  set inner_offset 17.5
  set spurs {}
  foreach share {0.1 0.3 0.5 0.7 0.9} north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS} {
    set centre [expr {round($share * $die_width * 10) / 10.0}]
    foreach gap {1 3 5} {
      set offset [expr {$inner_offset + ($gap + 0.5) * $strap_pitch}]
      lappend spurs [list $south [expr {$centre - $offset}]] [list $north [expr {$centre + $offset}]]
    }
  }
  return $spurs
}
