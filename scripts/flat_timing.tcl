# Flat timing across the hierarchy

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}

# Print every reason and stop the session
proc stop_on_failures {} {
  if {[llength $::failures] == 0} {
    return
  }
  foreach reason $::failures {
    puts "flat: $::mode $::corner FAIL $reason"
  }
  exit 1
}

# Stop at once for one reason
proc fail_now {reason} {
  lappend ::failures $reason
  stop_on_failures
}

# Check that every input is there
foreach name {FLAT_TOP_NETLIST FLAT_PIPE_NETLIST FLAT_TOP_SPEF FLAT_PIPE_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    lappend failures "input: $::env($name) ($name) can't be read"
  }
}
stop_on_failures
puts "flat: timing $mode at the $corner corner"

# Read the kit's views of the corner and both netlists
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_kit_lefs $macros
read_kit_libs $corner $macros
read_verilog $::env(FLAT_PIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# Link the top with the partition's netlist in place of its abstract
# The hierarchy is kept, because read_spef -path needs the partitions' ports.
if {[catch {link_design -hier tfe} message]} {
  fail_now "link: $message"
}
set pipes {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [string match tfe_pipe* [get_property $cell ref_name]]} {
    lappend pipes [get_full_name $cell]
  }
}
set pipes [lsort $pipes]
if {[llength $pipes] == 0} {
  fail_now "link: no instance of tfe_pipe holds the partition's netlist"
}

# Check that every leaf cell has a timing view
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[sta::find_liberty_cell $name] ne "NULL"} {
      continue
    }
    set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $name" *]]
    if {$count > 0} {
      lappend failures "link: $count instances of $name have no timing view"
    }
  }
}
stop_on_failures
puts "flat: linked tfe with [llength $pipes] partitions ([join $pipes {, }])"

# Count the drivers without parasitics, for the top and for each partition
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.} \
      $text -> total names partial]} {
    fail_now "parasitics: report_parasitic_annotation gave a report that can't be read"
  }
  set counts [dict create top 0 partial $partial]
  foreach pipe $::pipes {
    dict set counts $pipe 0
  }
  set listed 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    incr listed
    set part [lindex [split $name /] 0]
    if {![dict exists $counts $part] || $part eq "partial"} {
      set part top
    }
    dict incr counts $part
  }
  if {$listed != $total} {
    fail_now "parasitics: the annotation report lists $listed of $total drivers"
  }
  return $counts
}

# Read the top's parasitics and the partition's once for each instance
# Each read must annotate drivers of its own part, so that a file of the
# wrong design or a path to the wrong instance can't pass unseen.
set before [unannotated_drivers]
set reads [list top $::env(FLAT_TOP_SPEF)]
foreach path $::env(FLAT_PIPE_PATHS) {
  lappend reads $path $::env(FLAT_PIPE_SPEF)
}
set counts $before
foreach {part file} $reads {
  if {$part eq "top"} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $part $file} message]
  }
  if {$status} {
    fail_now "parasitics: reading $file for $part: $message"
  }
  set after [unannotated_drivers]
  if {![dict exists $after $part]} {
    lappend failures "parasitics: $part is no partition instance of the design"
  } elseif {[dict get $after $part] >= [dict get $counts $part]} {
    lappend failures "parasitics: reading $file for $part annotated no driver"
  }
  set counts $after
}

# Allow a driver in a hundred without parasitics, such as a macro output that
# nothing reads
foreach part [concat top $pipes] {
  set left [dict get $counts $part]
  set all [dict get $before $part]
  if {$left * 100 > $all} {
    lappend failures "parasitics: $part has $left of $all drivers without parasitics"
  }
}
if {[dict get $counts partial] > 0} {
  lappend failures "parasitics: [dict get $counts partial] drivers have parasitics on only part of their net"
}
stop_on_failures
puts "flat: parasitics on all but [dict get $counts top] drivers of the top and [join [lmap pipe $pipes {dict get $counts $pipe}] {, }] of the partitions"

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  fail_now "constraints: $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# Find the mode's clocks and the sinks that each one reaches
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock {clk reg_clk} {
  if {[lsearch -exact $clocks $clock] < 0} {
    lappend failures "clocks: the constraints of $mode define no clock $clock"
  }
}
foreach clock $clocks {
  if {[llength [all_registers -clock $clock -clock_pins]] == 0} {
    lappend failures "clocks: $clock reaches no register"
  }
}
stop_on_failures

# Worst setup and hold slack, and the ends that miss
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail_now "timing: no constrained path (setup $setup ns, hold $hold ns)"
}

# Collect the macros' clock pins that clock no register, such as the BIST clocks
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    if {![get_property $pin is_register_clock]} {
      lappend macro_pins $pin
    }
  }
}

# Name the clock in every line but clk's, which keep the form that the run
# records quote
proc clock_label {clock} {
  if {$clock eq "clk"} {
    return ""
  }
  return "$clock "
}

# Read the earliest and latest arrival of the clock's rising edge at each of
# its sinks, and print their range in each part of the design
# A sink that the clock does not reach, such as a register behind a clock gate
# whose enable is tied off in this mode, is counted and left out. A macro pin
# that no clock reaches is counted with clk, which clocks every macro.
proc measure_tree {clock parts} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach pin $::macro_pins {
    set reaching [lmap other [get_property $pin clocks] {get_name $other}]
    if {[lsearch -exact $reaching $clock] >= 0 || ($clock eq "clk" && [llength $reaching] == 0)} {
      lappend sinks $pin
    }
  }

  set early_arrivals {}
  set late_arrivals {}
  set unreached 0
  set ranges [dict create]
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[string trim $text] eq ""} {
      incr unreached
      continue
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail_now "tree: the arrival of $clock at [get_full_name $pin] can't be read: [string trim $text]"
    }
    lappend early_arrivals $early
    lappend late_arrivals $late
    set part [lindex [split [get_full_name $pin] /] 0]
    if {[lsearch -exact $::pipes $part] < 0} {
      set part strip
    }
    dict lappend ranges $part $late
  }
  if {[llength $late_arrivals] == 0} {
    lappend ::failures "tree: $clock reaches none of its [llength $sinks] sinks"
    return {}
  }
  foreach part $parts {
    if {![dict exists $ranges $part]} {
      lappend ::failures "tree: $clock reaches no sink in $part"
    }
  }

  set detail "flat: $::mode $::corner [clock_label $clock]tree:"
  dict for {part lates} $ranges {
    append detail [format " %s %.2f to %.2f ns," $part [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
  }
  puts [format "%s %d sinks, %d not reached" $detail [llength $late_arrivals] $unreached]

  # Insertion is the latest arrival, skew the spread of the latest arrivals,
  # and the spread with derates runs from the earliest early arrival
  set insertion [tcl::mathfunc::max {*}$late_arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$late_arrivals]}]
  set derated [expr {$insertion - [tcl::mathfunc::min {*}$early_arrivals]}]
  return [list $insertion $skew $derated]
}

# Measure every clock's tree
# clk must reach the strip and every partition, and the other clocks the strip.
set trees [dict create]
foreach clock $clocks {
  if {$clock eq "clk"} {
    set parts [concat strip $pipes]
  } else {
    set parts strip
  }
  set figures [measure_tree $clock $parts]
  if {[llength $figures] > 0} {
    dict set trees $clock $figures
  }
}
stop_on_failures

# Print the slack with clk's figures, and each other clock's figures below
lassign [dict get $trees clk] insertion skew derated
puts [format "flat: %s %s setup %.3f ns (%d failing) hold %.3f ns (%d failing) insertion %.2f ns skew %.2f ns (%.2f ns with derates)" \
  $mode $corner $setup $setup_failing $hold $hold_failing $insertion $skew $derated]
foreach clock $clocks {
  if {$clock ne "clk"} {
    lassign [dict get $trees $clock] insertion skew derated
    puts [format "flat: %s %s %s insertion %.2f ns skew %.2f ns (%.2f ns with derates)" \
      $mode $corner $clock $insertion $skew $derated]
  }
}

# Judge the figures
# Every clock is held to the same limits, and its skew with derates to the
# skew limit too.
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
if {$setup < 0} {
  lappend failures [format "setup: worst slack %.3f ns, %d ends failing" $setup $setup_failing]
}
if {$hold < 0} {
  lappend failures [format "hold: worst slack %.3f ns, %d ends failing" $hold $hold_failing]
}
foreach clock $clocks {
  lassign [dict get $trees $clock] insertion skew derated
  set label [clock_label $clock]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%sinsertion: %.2f ns, at most %s ns" $label $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%sskew: %.2f ns, at most %s ns" $label $skew $skew_limit]
  }
  if {$derated > $skew_limit} {
    lappend failures [format "%sskew with derates: %.3f ns, at most %s ns" $label $derated $skew_limit]
  }
}
stop_on_failures
