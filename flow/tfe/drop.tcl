# Top static drop

set folder $::env(DROP_FOLDER)
set budget $::env(DROP_BUDGET)
set supply 1.08

# Stop with a FAIL line on any error, so that no figure is taken for a pass
proc stop {message} {
  puts "FAIL grid: $message"
  exit 1
}

if {[catch {
  # Read the stage's layout with the kit's resistances
  # The LEFs carry each layer's sheet resistance and each cut's, as the
  # sign-off reads them. The platform's wire values, which serve timing, are
  # never sourced here.
  foreach lef $::env(DROP_LEFS) {
    read_lef $lef
  }
  read_def $::env(DROP_DEF)
  set block [ord::get_db_block]

  # Set the power of every instance that the stage wrote
  # Every other instance, unplaced or physical, draws nothing.
  set powers [dict create]
  set handle [open $folder/power.tsv]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      stop "$folder/power.tsv has a line that does not parse: $line"
    }
    dict set powers [lindex $fields 0] [lindex $fields 1]
  }
  close $handle
  set total 0.0
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $powers $name]} {
      set power [dict get $powers $name]
      incr found
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  }
  if {$found == 0 || $total <= 0.0} {
    stop "no instance of the layout draws power in $folder/power.tsv"
  }
  if {$found != [dict size $powers]} {
    stop "[expr {[dict size $powers] - $found}] of the [dict size $powers] instances in $folder/power.tsv are not in the layout"
  }
  puts [format "power: %.1f mW on %d instances, taken as 1.25 times the sustained run's power" [expr {1e3 * $total}] $found]

  # Solve each net from its taps and take the worst instance
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set over {}
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $folder/taps_$net.csv -voltage_file $folder/drop_$net.csv
    set worst -1.0
    set where ""
    set handle [open $folder/drop_$net.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        stop "$folder/drop_$net.csv has a line that does not parse: $line"
      }
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
        set where [format "%s (%.1f, %.1f) um" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
      }
    }
    close $handle
    if {$worst < 0.0} {
      stop "$folder/drop_$net.csv holds no instance"
    }
    set share [expr {100.0 * $worst / $supply}]
    puts [format "grid: %s worst drop %.1f mV, %.2f%% of %.2f V at 1.25 times the sustained power, against the top's %s%%, at %s" \
      $net [expr {1e3 * $worst}] $share $supply $budget $where]
    if {$share > $budget} {
      lappend over [format "%s drop %.2f%% is over the top's %s%%" $net $share $budget]
    }
  }
} message]} {
  stop "the drop check cannot run: $message"
}

# Stop the stage when a net is over the top's share
foreach line $over {
  puts "FAIL grid: $line"
}
if {[llength $over]} {
  exit 1
}
