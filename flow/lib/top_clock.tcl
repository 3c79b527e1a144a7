# Top clock tree helpers

# Hand back the nets from a clock port down to one instance pin
# The walk goes up through each buffer or inverter that drives the pin's net
# until it reaches the net that a port drives.
proc clock_trunk {inst pin} {
  set nets {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock: [$net getName] has neither a driver nor a port"
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      error "clock: [[$driver getInst] getName] drives [$net getName] from no input"
    }
    set net [$input getNet]
  }
  return [lreverse $nets]
}

# Hand back the clock pins of the fill buffer's macros
proc buffer_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        lappend pins [$inst getName]/$pin
      }
    }
  }
  return $pins
}

# Hand back the earliest and latest arrival of clk at a pin in one scene
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Hand back the internal clock latency that a partition's view states
# The view's clock tree path arcs give the latency from its clk pin to its
# earliest and latest registers against the slew at the pin. The rising
# edge's tables are read and interpolated at the given slew in ns.
proc view_tree_latency {lib_file slew} {
  set handle [open $lib_file]
  set kind ""
  set templates [dict create]
  set template ""
  set latency [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {lu_table_template\((\S+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {$kind ne "" && [regexp {cell_rise\((\S+)\)} $line -> table]} {
    } elseif {$kind ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set latency $kind [interpolate [dict get $templates $table] [split $values ,] $slew]
      set kind ""
    }
  }
  close $handle
  if {![dict exists $latency min] || ![dict exists $latency max]} {
    error "clock: $lib_file states no clock tree path of its clk pin"
  }
  return [list [dict get $latency min] [dict get $latency max]]
}

# Interpolate a table row linearly, holding its ends beyond its index
proc interpolate {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $index]} {incr k} {
    set x1 [lindex $index $k]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$k - 1}]]
      set y0 [lindex $values [expr {$k - 1}]]
      set y1 [lindex $values $k]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Print the clk tree as the flat design sees it, for each scene
# A register of the strip, a buffer macro's clock pin and a partition's
# registers count alike. A partition's registers are reached at the arrival
# at its clk pin plus the latency that its view states at the lowest slew for
# its earliest register and at the highest for its latest, which bounds the
# spread from above.
proc report_flat_tree {dir} {
  file mkdir $dir
  set block [ord::get_db_block]
  set handle [open $dir/tree.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable latency {report_clock_latency -scenes $name -include_internal_latency}
    with_output_to_variable skew {report_clock_skew -scenes $name -include_internal_latency}
    puts $handle "Scene $name\n$latency\n$skew"

    set corner [lindex [split $name _] end]
    set arrivals {}
    foreach cell [all_registers -clock clk -cells] {
      if {[get_property $cell ref_name] eq "tfe_pipe"} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        set times [clock_arrival $name [get_full_name $pin]]
        if {$times ne ""} {
          dict lappend arrivals strip {*}$times
        }
      }
    }
    foreach pin [buffer_macro_clock_pins] {
      set times [clock_arrival $name $pin]
      if {$times ne ""} {
        dict lappend arrivals macros {*}$times
      }
    }
    foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
      lassign [clock_arrival $name $pipe/clk] early late
      set slew [get_property [get_pins $pipe/clk] slew_max_rise]
      lassign [view_tree_latency $::env(PIPE_LIB_DIR)/tfe_pipe_$corner.lib $slew] inside_early inside_late
      dict lappend arrivals pipes [expr {$early + $inside_early}] [expr {$late + $inside_late}]
      puts $handle [format "%s clk pin %.3f:%.3f ns at a slew of %.3f ns, registers %.3f to %.3f ns" \
        $pipe $early $late $slew [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
    }

    # Count the spread of late arrivals, and the spread with derates beside it
    set all {}
    set lates {}
    set line "tree: $name"
    dict for {group times} $arrivals {
      set all [concat $all $times]
      foreach {early late} $times {
        lappend lates $late
      }
      append line [format " %s %.2f to %.2f ns," $group [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set high [tcl::mathfunc::max {*}$all]
    append line [format " flat insertion %.2f ns, skew %.2f ns, %.2f ns with derates" $high \
      [expr {$high - [tcl::mathfunc::min {*}$lates]}] [expr {$high - [tcl::mathfunc::min {*}$all]}]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Print the worst and total setup and hold slack of each scene, and write the
# worst hold paths of each scene beside the stage's database
proc report_hold_setup {dir} {
  file mkdir $dir
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line "timing: $name"
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      append line [format " %s %.3f ns, total %.3f ns;" $check $worst $total]
    }
    puts [string trimright $line ";"]
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $dir/hold_paths_$name.rpt
  }
}

# Hand back the pin that drives a net, through plain buffers
proc root_driver {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Group points by single linkage within a distance; hands back lists of indices
proc link_points {points limit} {
  set count [llength $points]
  set group [lrepeat $count -1]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $group $i] >= 0} {
      continue
    }
    set members [list $i]
    lset group $i $i
    set stack [list $i]
    while {[llength $stack]} {
      set j [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lassign [lindex $points $j] xj yj
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $group $k] >= 0} {
          continue
        }
        lassign [lindex $points $k] xk yk
        if {abs($xk - $xj) + abs($yk - $yj) <= $limit} {
          lset group $k $i
          lappend members $k
          lappend stack $k
        }
      }
    }
    lappend groups $members
  }
  return $groups
}

# Share the registers of clock gates with the same inputs out by place
# Synthesis cuts the registers of one enable into gates of eight or fewer in
# name order, so one gate can hold a few bits of two registers that the placer
# puts hundreds of microns apart, and the tree below it then needs three or
# four levels that the routes stretch further. Gates whose clock, enable and
# test enable come from the same pins through plain buffers are taken as one
# set: their registers are grouped by single linkage at the given distance in
# um, each group gets as many of the set's gates as it needs for eight
# registers a gate, and each gate moves to the centre of its registers. Every
# register keeps a gate with the same inputs, and no gate is added. A set
# whose groups need more gates than it has keeps its registers as they are.
proc regroup_clock_gates {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set per_gate 8
  set sets [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set key {}
    foreach pin {CLK GATE SCE} {
      lappend key [root_driver [[$inst findITerm $pin] getNet]]
    }
    dict lappend sets $key $inst
  }
  set regrouped 0
  set kept 0
  set moved 0
  set removed 0
  dict for {key gates} $sets {
    set sinks {}
    set points {}
    set largest 0
    foreach gate $gates {
      set count 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
          lappend points [[$iterm getInst] getLocation]
          incr count
        }
      }
      set largest [expr {max($largest, $count)}]
    }
    if {[llength $sinks] == 0 || $largest > $per_gate} {
      continue
    }
    set groups [link_points $points $limit]

    # Cut each group into runs along x, as many as eight registers a gate need
    set runs {}
    foreach members $groups {
      set order [lsort -integer -command [list apply {{points a b} {
        expr {[lindex $points $a 0] - [lindex $points $b 0]}
      }} $points] $members]
      set pieces [expr {([llength $order] + $per_gate - 1) / $per_gate}]
      set size [expr {([llength $order] + $pieces - 1) / $pieces}]
      for {set start 0} {$start < [llength $order]} {incr start $size} {
        lappend runs [lrange $order $start [expr {$start + $size - 1}]]
      }
    }
    if {[llength $runs] > [llength $gates]} {
      incr kept [llength $gates]
      continue
    }
    if {[llength $groups] > 1} {
      incr regrouped [llength $gates]
    }

    # Connect each run to a gate of the set; a gate left over keeps nothing
    # and is removed
    set index 0
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      if {$index >= [llength $runs]} {
        foreach iterm [$gate getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr removed
        continue
      }
      set run [lindex $runs $index]
      incr index
      set sx 0
      set sy 0
      foreach i $run {
        set iterm [lindex $sinks $i]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [lindex $points $i] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $run]}]
      set cy [expr {$sy / [llength $run]}]
      lassign [$gate getLocation] gx gy
      if {[llength $groups] > 1 || abs($gx - $cx) + abs($gy - $cy) > $limit} {
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "clock: [dict size $sets] sets of clock gates with the same inputs, $regrouped gates of sets with registers more than $distance um apart regrouped, $kept gates kept as they were, $moved gates moved to their registers, $removed gates left without registers removed"
}
