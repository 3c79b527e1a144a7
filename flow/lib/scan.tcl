# Scan flop swap and chain stitching

set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Give the area that the swap will add
proc scan_swap_area_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::scan_twins $name]} {
      set twin [$db findMaster [dict get $::scan_twins $name]]
      set extra [expr {[$twin getWidth] - [[$inst getMaster] getWidth]}]
      set growth [expr {$growth + [ord::dbu_to_microns $extra] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
  }
  return $growth
}

# Replace each flop by its scan twin, with the same name and nets
# The kit's scan flops have more pins than the plain ones, so swapMaster
# refuses them; each is made anew and takes over the old one's connections.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
  }
  puts "scan: [llength $flops] flops swapped, SCE on $enable_port, SCD open until stitching"
}

# Hand back the placed scan flops
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch flops into chains by location, one band of rows for each chain
# Each band is walked east in its lower half and back west in its upper half,
# so a chain starts and ends near the west edge where its ports are. A chain
# never ends on a flop whose name matches last_barred (a synchronizer's first
# stage): such a flop is swapped with the one before it.
proc stitch_scan_chains {flops in_ports out_ports last_barred} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 2 $located]
  set total [llength $located]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $located $first $last]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $east $west] {
      lappend order [lindex $entry 0]
    }
    set count [llength $order]
    if {$count > 1 && [string match $last_barred [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Join scan in, each flop's Q to the next SCD, and the last Q to scan out
    set in_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $q connect $net
      }
      set previous [$q getNet]
    }
    set out_bterm [$block findBTerm [lindex $out_ports $chain]]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_[regsub -all {\D} [lindex $out_ports $chain] {}]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain of $count flops from [lindex $in_ports $chain] to [lindex $out_ports $chain]"
  }
  global_connect
}
