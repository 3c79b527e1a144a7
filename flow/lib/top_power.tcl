# Power at the sustained run's rate

# Set the activity of the sustained run on every cell and macro
# Every signal pin toggles in a fifth of the core clock's cycles, an estimate
# for busy data paths with all pipes at full rate and the fill port busy
# every cycle. Every macro port is enabled in every cycle: a single-port
# macro reads, and the fill buffer's macros take one write on port A and one
# read on port B, which bounds the buffer's reads from above.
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

# Print the worst static drop of a net from its voltage file
# The top's share of the drop limit is 1.2% of the supply at the sustained
# run's power.
proc report_drop {net file} {
  set supply 1.08
  set worst 0.0
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  puts [format "grid: %s worst drop %.1f mV, %.2f%% of %.2f V, against the top's 1.2%%" \
    $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $supply]
}
