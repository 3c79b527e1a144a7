# Floorplan and scan targets of a placed level

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set failures 0

proc pass {check detail} {
  puts "PASS $check: $detail"
}

proc fail {check detail} {
  puts "FAIL $check: $detail"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Read the views and the placed design named by the caller's level and def
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
if {$level eq "tfe_pipe"} {
  read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
} else {
  read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $pipe_lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $def"

# Sort the instances into macros, partitions and cells
set srams {}
set pipes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "tfe_pipe"} {
    lappend pipes $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set macros [concat $srams $pipes]

# Plant a fault on request, to see the check fail on it
if {[info exists plant]} {
  puts "check: planting $plant"
  set first [lindex $srams 0]
  foreach inst $srams {
    $inst setPlacementStatus PLACED
  }
  switch $plant {
    macro_off_grid {
      $first setLocation [expr {[lindex [$first getLocation] 0] + 1}] [lindex [$first getLocation] 1]
    }
    macro_overlap {
      set other [lindex $srams 1]
      $other setLocation {*}[$first getLocation]
    }
    macro_outside {
      $first setLocation [expr {[$die xMax] - 1000}] [lindex [$first getLocation] 1]
    }
    macro_abutted {
      set other [lindex $srams 1]
      $other setLocation [[$first getBBox] xMax] [lindex [$first getLocation] 1]
    }
    macro_flipped {
      $first setOrient [expr {[$first getOrient] eq "R0" ? "MX" : "R0"}]
    }
    pin_side {
      set bpin [lindex [[$block findBTerm [expr {$level eq "tfe_pipe" ? "req_valid" : "req0_valid"}]] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [$box getDX]
      set height [$box getDY]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create [$block findBTerm [expr {$level eq "tfe_pipe" ? "req_valid" : "req0_valid"}]]]
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
      $bpin setPlacementStatus PLACED
    }
    supply_open {
      [[lindex $cells 0] findITerm VDD] disconnect
    }
    input_undriven {
      foreach inst $cells {
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL"} {
          $scan_data disconnect
          break
        }
      }
    }
    default {
      error "check: no fault named $plant"
    }
  }
  foreach inst $srams {
    $inst setPlacementStatus FIRM
  }
}

# Utilization against 62%
# Repair buffers and the scan swap come on top of the partition floorplan's
# 62%, so a placed partition may stand up to six points above it; far below
# it, the core was sized too large. The top's strip is sized for 62% once
# repaired, and its figure counts the strip's full-width rows and the west
# and east channels beside the partitions, which hold the port buffers.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$level eq "tfe_pipe"} {
  set region [expr {[um [$core dx]] * [um [$core dy]]}]
  set band {56.0 68.0}
} else {
  set strip_low {}
  set strip_high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      if {$strip_low eq "" || [$box yMin] < $strip_low} {
        set strip_low [$box yMin]
      }
      if {$strip_high eq "" || [$box yMax] > $strip_high} {
        set strip_high [$box yMax]
      }
    }
  }
  if {$strip_low eq ""} {
    fail utilization "no full-width row found for the strip"
    set strip_low 0
    set strip_high 0
  }
  set region [expr {[um [$die dx]] * [um [expr {$strip_high - $strip_low}]]}]
  foreach inst $pipes {
    set box [$inst getBBox]
    set region [expr {$region + ([um [$die dx]] - [um [$box dx]]) * [um [$box dy]]}]
  }
  set band {50.0 62.0}
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $region}]
set detail [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f)" $utilization $region $cell_area $sram_area]
lassign $band floor ceiling
if {$utilization >= $floor && $utilization <= $ceiling} {
  pass utilization $detail
} else {
  fail utilization "$detail, outside $floor% to $ceiling%"
}

# Macros inside the die, on the manufacturing grid, fixed and apart
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "[$inst getName] lies outside the die"
    set legal 0
  }
  foreach coordinate [$inst getLocation] {
    if {$coordinate % $grid != 0} {
      fail macros "[$inst getName] is off the manufacturing grid at [um $coordinate] um"
      set legal 0
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    set legal 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > [$inst getName] &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "[$inst getName] overlaps [$other getName]"
      set legal 0
    }
  }
}
if {$legal} {
  pass macros "[llength $macros] macros inside the die, on grid, fixed and apart"
}

# SRAM macros at least 3.2 um apart
# Their N-wells and buried N-layers reach their outlines, and the kit's widest
# well spacing is 3.2 um (NBL.c). Sign-off takes the macros as black boxes, so
# it counts no marker between two of them.
set least_gap [ord::microns_to_dbu 3.2]
set spaced 1
foreach inst $srams {
  set box [$inst getBBox]
  foreach other $srams {
    if {$other eq $inst || [$other getName] <= [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $least_gap} {
      fail macro_gap "[$inst getName] and [$other getName] stand [format %.2f [um $gap]] um apart, under 3.2 um"
      set spaced 0
    }
  }
}
if {$spaced} {
  pass macro_gap "[llength $srams] SRAM macros at least 3.2 um apart"
}

# Keep-outs: no cell within 2.4 um beside or 7.56 um in front of a macro
set keepout_x [ord::microns_to_dbu 2.4]
set keepout_y [ord::microns_to_dbu 7.56]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set zone_left [expr {[$box xMin] - $keepout_x}]
  set zone_right [expr {[$box xMax] + $keepout_x}]
  set zone_bottom [expr {[$box yMin] - $keepout_y}]
  set zone_top [expr {[$box yMax] + $keepout_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $zone_left && [$cell_box xMin] < $zone_right &&
        [$cell_box yMax] > $zone_bottom && [$cell_box yMin] < $zone_top} {
      if {$intruders < 5} {
        fail keepout "[$cell getName] lies within the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass keepout "no cell within the keep-outs of [llength $srams] macros"
} elseif {$intruders > 5} {
  fail keepout "$intruders cells in keep-outs in all"
}

# Find the edge of a macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set bottom 0
  set top 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      incr bottom
    } else {
      incr top
    }
  }
  return [expr {$bottom > $top ? "bottom" : "top"}]
}

# Macro rows: flush with the long edges, tag west, pins toward the band
if {$level eq "tfe_pipe"} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set west_zone_end [expr {[$core xMin] + [ord::microns_to_dbu 440]}]
  set placed_right 1
  foreach side {south north} {
    set row {}
    foreach inst $srams {
      set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
      if {($side eq "south") == ($centre < $middle)} {
        lappend row $inst
      }
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    if {[llength $row] != 3} {
      fail orientation "the $side macro row holds [llength $row] macros, not 3"
      set placed_right 0
      continue
    }
    if {![string match *_256x32_* [[[lindex $row 0] getMaster] getName]]} {
      fail orientation "the $side row does not start with its tag macro at the west end"
      set placed_right 0
    }
    foreach inst $row {
      set box [$inst getBBox]
      set facing [pin_edge $inst]
      set wanted [expr {$side eq "south" ? "top" : "bottom"}]
      if {$facing ne $wanted} {
        fail orientation "[$inst getName] faces its pins to its $facing edge, away from the band"
        set placed_right 0
      }
      set flush [expr {$side eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
      if {!$flush} {
        fail orientation "[$inst getName] is not flush with the $side core edge"
        set placed_right 0
      }
      if {[$box xMin] < $west_zone_end} {
        fail orientation "[$inst getName] reaches into the western zone"
        set placed_right 0
      }
    }
  }
  if {$placed_right} {
    pass orientation "both macro rows flush with the long edges, tags west, pins toward the band"
  }
} else {
  set placed_right 1
  set block_middle 0
  foreach inst $srams {
    set block_middle [expr {$block_middle + ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  }
  set block_middle [expr {$block_middle / [llength $srams]}]
  foreach inst $srams {
    set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set wanted [expr {$centre < $block_middle ? "bottom" : "top"}]
    set facing [pin_edge $inst]
    if {$facing ne $wanted} {
      fail orientation "[$inst getName] faces its pins to its $facing edge, not toward the fill-bus logic"
      set placed_right 0
    }
  }
  set pipe_orientation {u_pipe0 R0 u_pipe1 R0 u_pipe2 MX u_pipe3 MX}
  foreach inst $pipes {
    set wanted [dict get $pipe_orientation [$inst getName]]
    if {[$inst getOrient] ne $wanted} {
      fail orientation "[$inst getName] is [$inst getOrient], not $wanted"
      set placed_right 0
    }
  }
  if {$placed_right} {
    pass orientation "buffer rows face their logic, pipes 2 and 3 mirrored about the strip"
  }
}

# Pin sides
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$y >= [$die yMax] - 1000} { return north }
  return inside
}

# Each rule: port pattern, edge, lowest and highest coordinate along it (um)
set rules {}
if {$level eq "tfe_pipe"} {
  set west_zone [list [um [$core xMin]] [expr {[um [$core xMin]] + 450.0}]]
  set band_low [um [$core yMin]]
  set band_high [um [$core yMax]]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_low [expr {max($band_low, [um [$box yMax]])}]
    } else {
      set band_high [expr {min($band_high, [um [$box yMin]])}]
    }
  }
  foreach pattern {req_* clk rst_n mbist_* event_* scan_* test_mode} {
    lappend rules [list $pattern west [um [$die yMin]] [um [$die yMax]]]
  }
  lappend rules [list tex_* east $band_low $band_high]
  foreach pattern {fill_* miss_* relay_*} {
    lappend rules [list $pattern south {*}$west_zone]
  }
  lappend rules [list far_* north {*}$west_zone]
} else {
  set rows {}
  foreach inst $pipes {
    dict set rows [$inst getName] [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]]
  }
  set strip [list [lindex [dict get $rows u_pipe2] 1] [lindex [dict get $rows u_pipe1] 0]]
  foreach pattern {l2_* reg_* scan_* test_mode clk rst_n reg_clk reg_rst_n} {
    lappend rules [list $pattern west {*}$strip]
  }
  foreach pipe {0 1 2 3} {
    lappend rules [list req${pipe}_* west {*}[dict get $rows u_pipe$pipe]]
    lappend rules [list tex${pipe}_* east {*}[dict get $rows u_pipe$pipe]]
  }
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  lassign [pin_place $bterm] layer x y
  set edge [edge_of $x $y]
  if {$rule eq ""} {
    fail pins "$name has no planned side"
    incr misplaced
    continue
  }
  lassign $rule pattern wanted low high
  set along [um [expr {$edge in {west east} ? $y : $x}]]
  if {$edge ne $wanted || $along < $low - 0.01 || $along > $high + 0.01} {
    if {$misplaced < 5} {
      fail pins [format "%s on the %s edge at %.2f um, wanted %s within %.2f to %.2f" $name $edge $along $wanted $low $high]
    }
    incr misplaced
  }
  incr counted
}
if {$level eq "tfe_pipe"} {
  foreach pattern {fill_valid fill_data* miss_credit miss_valid miss_addr* fill_credit} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set partner [$block findBTerm far_$name]
        if {[lindex [pin_place $bterm] 1] != [lindex [pin_place $partner] 1]} {
          fail pins "$name and far_$name do not face each other across the channel"
          incr misplaced
        }
      }
    }
  }
}
if {$misplaced == 0} {
  pass pins "$counted signal pins on their planned edges and spans"
} elseif {$misplaced > 5} {
  fail pins "$misplaced pins misplaced in all"
}

# Routing layers: signal pins and the flow's range up to Metal5, supply on
# the level's own layers
set tech [[ord::get_db] getTech]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set layers_right 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [lindex [pin_place $bterm] 0]
  if {[$layer getRoutingLevel] > $metal5} {
    fail layers "[$bterm getName] has its pin on [$layer getName]"
    set layers_right 0
  }
}
set setup [file join [file dirname [info script]] .. flow $level setup.tcl]
set range ""
if {[file exists $setup]} {
  set handle [open $setup]
  regexp {set signal_layers (\S+)} [read $handle] -> range
  close $handle
}
if {$range eq ""} {
  fail layers "no signal layer range found in $setup"
  set layers_right 0
} elseif {[lindex [split $range -] 1] ne "Metal5"} {
  fail layers "the flow routes signals on $range"
  set layers_right 0
}
set supply_pin_layer [expr {$level eq "tfe_pipe" ? "TopMetal1" : "TopMetal2"}]
set strap_layers [expr {$level eq "tfe_pipe" ? {Metal1 Metal5 TopMetal1} : {Metal1 Metal5 TopMetal1 TopMetal2}}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail layers "$net has no supply pin"
    set layers_right 0
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail layers "$net has a pin on [[$box getTechLayer] getName]"
        set layers_right 0
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni $strap_layers} {
        fail layers "$net has a strap on [[$sbox getTechLayer] getName]"
        set layers_right 0
        break
      }
    }
  }
}
if {$level eq "tfe"} {
  set taps {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
      set nearest ""
      foreach share {0.1 0.3 0.5 0.7 0.9} {
        if {abs($x - $share * [um [$die dx]]) < 200.0} {
          set nearest $share
        }
      }
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
      dict lappend taps "$edge $nearest" $net
    }
  }
  set planned {
    {north 0.1} VDD {north 0.3} VSS {north 0.5} VDD {north 0.7} VSS {north 0.9} VDD
    {south 0.1} VSS {south 0.3} VDD {south 0.5} VSS {south 0.7} VDD {south 0.9} VSS
  }
  if {[lsort [dict keys $taps]] ne [lsort [dict keys $planned]]} {
    fail layers "supply taps stand at [lsort [dict keys $taps]], not at the ten planned places"
    set layers_right 0
  } else {
    dict for {place net} $planned {
      if {[lsort -unique [dict get $taps $place]] ne $net} {
        fail layers "the tap at $place is [lsort -unique [dict get $taps $place]], not $net"
        set layers_right 0
      }
    }
  }
}
if {$layers_right} {
  pass layers "signals up to Metal5 ($range), supply pins on $supply_pin_layer, straps on $strap_layers"
}

# Every input driven, partition inputs included
set undriven 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] == 0 || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
          break
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      if {$undriven < 5} {
        fail inputs "[$inst getName]/[[$iterm getMTerm] getName] has no driver"
      }
      incr undriven
    }
  }
}
if {$undriven == 0} {
  pass inputs "every input of [llength $cells] cells and [llength $macros] macros is driven"
} elseif {$undriven > 5} {
  fail inputs "$undriven inputs undriven in all"
}

# Supply pins on the nets of their kind, and grids connected
set open_supply 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supply < 5} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supply
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net grid: $message"
    incr open_supply
  }
}
if {$open_supply == 0} {
  pass supply "every supply pin on its net, both grids connected"
}

# Scan chains: from each scan input through SCD and Q to its scan output
set failures_before $failures
set flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $name]} {
    fail chains "[$inst getName] is still a plain flop"
  } elseif {[string match sg13g2_sdfrbp* $name]} {
    dict set flops [$inst getName] 0
  }
}
# Follow a net through repair buffers and inverters to the scan inputs and
# ports it feeds
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set chain_ports [expr {$level eq "tfe_pipe" ? {0 1 2 3 4 5 6 7} : {32 33 34 35 36 37 38 39}}]
set lengths {}
foreach chain $chain_ports {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  set reaches 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail chains "chain $chain splits or stops after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]: [llength $loads] scan loads"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set reaches [expr {$next eq "scan_out\[$chain\]"}]
      break
    }
    if {[dict get $flops [$next getName]]} {
      fail chains "chain $chain loops back at [$next getName]"
      break
    }
    dict set flops [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$reaches} {
    fail chains "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *.stage1* [$last getName]]} {
    fail chains "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set missing 0
dict for {name on} $flops {
  if {!$on} {
    incr missing
  }
}
if {$missing > 0} {
  fail chains "$missing scan flops are on no chain"
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 8} {
  fail chains "scan_en drives $enable_loads pins without a buffer tree"
}
if {[lsearch $lengths 0] >= 0} {
  fail chains "a chain holds no flop"
}
puts "check: chain lengths $lengths, scan_en drives $enable_loads pins"
if {$failures == $failures_before} {
  pass chains "[dict size $flops] flops on [llength $lengths] chains, scan_en buffered"
}

puts "check_floorplan: $level, $failures failed"
if {$failures > 0} {
  exit 1
}
