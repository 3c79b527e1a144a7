# Clock tree edits for the ECO on a routed top, judged on sign-off's parasitics
#
# The flow's extraction gives long clock wires a half to a quarter of the
# resistance that sign-off's extraction gives them. On the layout of the RTL
# repairs, with the same wire capacitance, a 0.22 pF trunk net took 0.02 ns in
# the flow and 0.08 ns at sign-off, and the strip's latest registers arrived
# 0.27 ns later at sign-off than in the flow, its earliest only 0.07 ns. The
# flow read the tree's spread with derates as 0.56 ns where flat timing on
# sign-off's parasitics read 0.674 ns against the limit of 0.6 ns. These
# procedures therefore judge the tree on sign-off's own parasitics of the
# routed layout, which the timer then reads exactly as sign-off does.

# Read sign-off's parasitics of the database for every scene of its corner
# dir: sign-off's parasitics folder, which holds one SPEF file a corner
proc read_signoff_parasitics {dir} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [lindex [split $name _] end]
    set files [glob -nocomplain -directory $dir ${corner}_*.spef]
    if {[llength $files] != 1} {
      error "skew: $dir holds [llength $files] SPEF files of the $corner corner, not one"
    }
    read_spef -corner $name [lindex $files 0]
  }
  puts "skew: read sign-off's parasitics from $dir"
}

# Hand back {pin early late} for each of clk's sinks in the strip at a scene:
# the clock pins of the strip's registers and of the fill buffer's macros
proc strip_clock_sinks {scene} {
  set rows {}
  foreach cell [all_registers -clock clk -cells] {
    if {[get_property $cell ref_name] eq "tfe_pipe"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set times [clock_arrival $scene [get_full_name $pin]]
      if {$times ne ""} {
        lappend rows [list [get_full_name $pin] {*}$times]
      }
    }
  }
  foreach pin [buffer_macro_clock_pins] {
    set times [clock_arrival $scene $pin]
    if {$times ne ""} {
      lappend rows [list $pin {*}$times]
    }
  }
  if {[llength $rows] == 0} {
    error "skew: clk reaches no sink of the strip at $scene"
  }
  return $rows
}

# Print the strip's latest arrival, earliest early arrival and their spread
proc report_strip_skew {scene label} {
  set rows [strip_clock_sinks $scene]
  set late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  puts [format "skew: %s, %s: %d strip sinks, latest %.3f ns, earliest early %.3f ns, spread with derates %.3f ns" \
    $label $scene [llength $rows] $late $early [expr {$late - $early}]]
  return [list $late $early]
}

# Hand back the instance terminal that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Drive a macro clock pin from its twin's net when its own net runs far
# The tree builder can put a macro clock pin in a cluster on the far side of
# the macro rows: on the layout of the RTL repairs, macro 0's A_BIST_CLK, on
# the macro's lower edge, had a buffer of its own above macro 2, and its wire
# ran 1,544 um round the macros, with a slew of 0.69 ns against the pin's
# limit of 0.595 ns at sign-off, while B_BIST_CLK, 26 um away on the same
# edge, had a wire of 19 um. A pin whose net has no other load and runs
# longer than the limit in um moves to its twin's net (A_CLK with B_CLK,
# A_BIST_CLK with B_BIST_CLK, both of the same clock), if that net is shorter
# than the limit; the buffer left without a load goes. Hands back the nets
# whose wires must be routed again.
proc join_far_macro_clock_pins {limit} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $limit]
  set touched {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach {pin twin} {A_CLK B_CLK B_CLK A_CLK A_BIST_CLK B_BIST_CLK B_BIST_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set twin_net [[$inst findITerm $twin] getNet]
      if {$net eq "NULL" || $twin_net eq "NULL" || $net eq $twin_net} {
        continue
      }
      set wire [$net getWire]
      set twin_wire [$twin_net getWire]
      if {$wire eq "NULL" || $twin_wire eq "NULL"} {
        continue
      }
      if {[$wire getLength] <= $reach || [$twin_wire getLength] > $reach} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
      }
      set name [$inst getName]/$pin
      set length [ord::dbu_to_microns [$wire getLength]]
      set old [$net getName]
      set buffer_name [$buffer getName]
      set feed [[[$buffer findITerm A] getNet] getName]
      disconnect_pin $old [get_pins $name]
      connect_pin [$twin_net getName] [get_pins $name]
      delete_instance [get_cells $buffer_name]
      delete_net [get_nets $old]
      lappend touched [$twin_net getName] $feed
      puts [format "skew: %s moved from %s (%.0f um) to %s, %s taken out" \
        $name $old $length [$twin_net getName] $buffer_name]
    }
  }
  return [lsort -unique $touched]
}

# Hand back the names of the nets on a buffer's input and output
proc buffer_nets {buffer} {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    error "skew: the inserted buffer [get_full_name $buffer] is not in the database"
  }
  return [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
}

# Put buffers after the drivers of the leaf nets of the strip's tree whose
# sinks arrive too early
# The earliest early arrival is brought to within the given spread of the
# latest arrival. In each round, every net that drives a sink whose early
# arrival lies below that bound gets one buffer of the given cell, placed on
# its driver, between the driver and all the net's loads; the rounds stop
# when no sink lies below the bound. An sg13g2_buf_8 adds about 0.08 ns at
# the slow corner to a leaf net of four to eight registers. Nets driven by a
# port are left. Hands back the nets whose wires must be routed again.
proc delay_early_clock_leaves {scene spread cell rounds} {
  set block [ord::get_db_block]
  set touched {}
  set index 0
  set rows [strip_clock_sinks $scene]
  set late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set bound [expr {$late - $spread}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [dict create]
    foreach row $rows {
      lassign $row name early
      if {$early < $bound} {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    set count 0
    foreach net [lsort [dict keys $nets]] {
      set db_net [$block findNet $net]
      set driver [net_driver $db_net]
      if {[llength [$db_net getBTerms]] > 0 || $driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set buffer [insert_buffer -net [get_nets $net] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name skew_delay_$index -net_name skew_net_$index]
      lappend touched {*}[buffer_nets $buffer]
      incr index
      incr count
    }
    set rows [strip_clock_sinks $scene]
    set now [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set first [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    puts [format "skew: round %d at %s: %d leaf nets with an early arrival under %.3f ns got an %s; latest %.3f ns, earliest early %.3f ns" \
      $round $scene $count $bound $cell $now $first]
  }
  return [lsort -unique $touched]
}

# Put a delay cell ahead of the port buffer of each output of clk whose hold
# slack lies under the margin
# Flat timing reads every port budget against the mean clock arrival of all
# registers, the partitions' included, which at the fast corner lies later
# than the mean of the top's own registers. reg_clk reaches only the strip,
# so its outputs are left. On the working sign-off of the
# RTL repairs, the path from a counter register of the strip to scan_out[32]
# read a hold slack of +0.041 ns at the top and -0.020 ns in flat timing:
# its reference register arrived 0.10 ns later in flat timing, and the
# pessimism removed on the shared clock path was 0.07 ns smaller. An output
# whose setup slack lies under the floor is left and named.
# Hands back the nets whose wires must be routed again.
proc pad_output_hold {margin setup_floor cell} {
  set block [ord::get_db_block]
  set touched {}
  set index 0
  foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
      continue
    }
    set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {[llength $path] == 0 || [get_name [get_property [lindex $path 0] endpoint_clock]] ne "clk"} {
      continue
    }
    set setup [get_property $port slack_max]
    if {$setup ne "INF" && $setup < $setup_floor} {
      puts [format "skew: %s left with a hold slack of %.3f ns, its setup slack is %.3f ns" [get_full_name $port] $slack $setup]
      continue
    }
    set name [get_full_name $port]
    set db_net [[$block findBTerm $name] getNet]
    set driver [net_driver $db_net]
    if {$driver eq "NULL"} {
      continue
    }
    set port_buffer [$driver getInst]
    set input [$port_buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set feed [[$input getNet] getName]
    set buffer [insert_buffer -load_pins [get_pins [$port_buffer getName]/A] -buffer_cell $cell \
      -buffer_name hold_delay_$index -net_name hold_net_$index]
    lappend touched {*}[buffer_nets $buffer]
    puts [format "skew: %s had a hold slack of %.3f ns, %s put ahead of %s" $name $slack $cell [$port_buffer getName]]
    incr index
  }
  puts "skew: $index outputs with a hold slack under $margin ns got an $cell"
  return $touched
}
