# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib grid.tcl]

set block [ord::get_db_block]
set site [find_site CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find the six macros by cache and kind
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
proc cache_macros {insts cache kind} {
  set found {}
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *${cache}* $name] && [string match $kind $master]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set rows {}
foreach cache {even odd} {
  set tag [cache_macros $macro_insts $cache *_256x32_*]
  set banks [cache_macros $macro_insts $cache *_256x64_*]
  if {[llength $tag] != 1 || [llength $banks] != 2} {
    error "floorplan: the $cache cache needs one tag and two bank macros, found [llength $tag] and [llength $banks]"
  }
  dict set rows $cache [concat $tag $banks]
}

# Size the core from the cells after the scan swap and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [scan_swap_area_growth]}]

# Zones at the ends of the macro rows
# The east zone past the banks holds the decode lanes and the texel output
# register in front of the texel pins.
set utilization 0.62
set west_zone 450.0
set east_zone 360.0

# Leave a gap of eight sites between neighbouring macros
# Abutted macros break the kit's rules at their shared edge: their N-wells
# stand 1.56 um apart against 1.8 um (NW.b1) and their edge Metal1 0.12 um
# against 0.18 um (M1.b). A gap of two sites put the N-wells and buried
# N-layers that reach the macros' edges 0.96 um apart, which the deck judges
# as wells of different nets (NBL.c, 3.2 um). Eight sites clear them all.
set macro_gap [expr {8 * $site_width}]
set row_length [expr {-$macro_gap}]
foreach inst [dict get $rows even] {
  set row_length [expr {$row_length + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $macro_gap}]
}
set macro_height [ord::dbu_to_microns [[[lindex [dict get $rows even] 0] getMaster] getHeight]]
set core_width [expr {ceil(($west_zone + $row_length + $east_zone) / $site_width) * $site_width}]

# Size the height for the placed figure, not the netlist's
# On the partition's fourth sign-off layout, placement, tree, hold and ECO
# repair grew the cells by 10.9% over the scan-swapped netlist, and the core
# sized for 8% more came out at 63.2% against the 62% that the
# specification allows. The core is now sized for 12% more cell area than
# the swapped netlist has. The band between the macro rows carries the tag,
# data and decode logic, so it never gets narrower than 100 um even for a
# small netlist.
set repair_growth 0.12
set placed_area [expr {$cell_area * (1.0 + $repair_growth) + $macro_area}]
set needed_height [expr {$placed_area / ($utilization * $core_width)}]
set least_height [expr {2 * $macro_height + 100.0}]
set core_height [expr {ceil(max($needed_height, $least_height) / $row_height) * $row_height}]

set margin_x [expr {6 * $site_width}]
set margin_y $row_height

# Hold the die to the outline frozen at RTL freeze
# The specification's partition outline is at most 2,850,000 um2. Release
# 1.1's cache logic asked for 270 rows, a die of 2,888,600 um2, so the core
# keeps the rows that fit the outline and the cells stand a little denser.
set outline_limit 2850000.0
set most_height [expr {floor(($outline_limit / ($core_width + 2 * $margin_x) - 2 * $margin_y) / $row_height) * $row_height}]
if {$core_height > $most_height} {
  puts [format "floorplan: core height %.2f um held to %.2f um by the outline of %.0f um2" $core_height $most_height $outline_limit]
  set core_height $most_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um at %.1f%%, %.1f%% expected once placed and repaired" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site CoreSite
make_kit_tracks
set_routing_layers -signal $signal_layers

# Place the macro rows flush with the long edges, pins toward the band
# The macros' pins lie on their bottom edge, so the north row stays R0 and the
# south row is flipped (MX) to face its pins up.
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
foreach {cache y orientation} [list even $core_bottom MX odd [expr {$core_top - $macro_height}] R0] {
  set x [expr {$core_left + $west_zone}]
  foreach inst [dict get $rows $cache] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $macro_gap}]
  }
}

# Keep rows clear of the macros, wider on the pin side
# Rows stop 10 um short of a macro's ends, more than the width of a TopMetal1
# pin strap, and the macro grid below keeps the same halo. The macro grid runs
# its Metal5 straps out to the far edge of a TopMetal1 strap that straddles a
# macro's end, and a rail's via stack under that strap put its TopVia1 cut
# into their via array (28 cut and spacing markers at the rows' ends).
set keepout_x [expr {21 * $site_width}]
set keepout_y [expr {2 * $row_height}]
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# Place the strip-side and far-side pins in step across the western zone
# A far-side pin sits at the same x as the strip-side pin that it faces in the
# neighbouring partition, so the channel carries straight wires.
set pin_pitch [expr {4 * $site_width}]
set pin_start [expr {$core_left + 10 * $pin_pitch}]
set facing {
  fill_valid far_fill_valid
  fill_data* far_fill_data*
  miss_credit far_miss_credit
  miss_valid far_miss_valid
  miss_addr* far_miss_addr*
  fill_credit far_fill_credit
}
set slot 0
foreach {strip_pattern far_pattern} $facing {
  foreach strip_pin [ports_matching $strip_pattern] far_pin [ports_matching $far_pattern] {
    set x [expr {$pin_start + $slot * $pin_pitch}]
    place_pin -pin_name $strip_pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $far_pin -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
    incr slot
  }
}
foreach pin [ports_matching relay_*] {
  set x [expr {$pin_start + $slot * $pin_pitch}]
  place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
  incr slot
}
set zone_end [expr {$core_left + $west_zone}]
if {$pin_start + $slot * $pin_pitch > $zone_end} {
  error "floorplan: $slot strip-side pins overrun the western zone"
}

# Put requests, clock, reset, MBIST and test pins west and texels east
set band_bottom [expr {$core_bottom + $macro_height + $keepout_y}]
set band_top [expr {$core_top - $macro_height - $keepout_y}]
set_io_pin_constraint -pin_names [concat [ports_matching tex_*]] -region right:$band_bottom-$band_top
set west_pins {}
foreach pattern {req_* clk rst_n mbist_* event_* scan_* test_mode} {
  set west_pins [concat $west_pins [ports_matching $pattern]]
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4

# Swap in scan flops before the grid is built
swap_scan_flops scan_en

# Lay the grid: Metal1 rails and TopMetal1 supply pins under the top's groups
# Every other TopMetal2 strap of the top gets a 10 um TopMetal1 strap below
# it, so that TopVia2 joins each pin when the partition is placed with
# its west edge one channel from the die's. A strap's offset gives its centre
# line.
connect_supplies
set top_channel 30.0
set top_width [expr {$die_width + 2 * $top_channel}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set pin_width 10.0
set pin_centres {}
set index 0
foreach strap [top_strap_groups $top_width] {
  lassign $strap net centre
  if {$index % 4 < 2} {
    lappend pin_centres [expr {$centre - $top_channel}]
    set offset [expr {$centre - $top_channel - $core_left}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $pin_width -pitch $core_width \
      -offset $offset -number_of_straps 1 -nets $net
  }
  incr index
}

# Feed the rails between the pin straps
# The pins of one net come in runs of four that leave up to 250 um of rail
# with no stack of its own net. Each pin gets a 4 um TopMetal1 strap of the
# other net 30 um to each side, and Metal5 straps of both nets tie every
# TopMetal1 strap to the pins across the core.
# Straps stay 16 um away from the macros' ends, where the macro grid's
# Metal5 straps run out under the TopMetal1 pins.
set feed_width 4.0
set macro_ends {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend macro_ends [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set taken $pin_centres
set index 0
foreach strap [top_strap_groups $top_width] {
  lassign $strap net centre
  if {$index % 4 < 2} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach side {-30.0 30.0} {
      set feed [expr {max($core_left + 6.0, min($die_width - $margin_x - 6.0, $centre - $top_channel + $side))}]
      set clear 1
      foreach x [concat $taken $macro_ends] {
        if {abs($feed - $x) < 16.0} {
          set clear 0
        }
      }
      if {$clear} {
        lappend taken $feed
        add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -pitch $core_width \
          -offset [expr {$feed - $core_left}] -number_of_straps 1 -nets $other
      }
    }
  }
  incr index
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# Tie the TopMetal1 straps across the core on Metal5
# The ties form a grid of their own, because the grid builder takes the
# Metal1 rails between Metal5 straps of one grid as unfed channels. A tie
# lies midway between two rails, because over a rail its TopVia1 cuts
# overlapped those of the rail's own stack (Cut Short at every crossing).
define_pdn_grid -name ties -voltage_domains CORE
set tie_pitch [expr {10 * $row_height}]
add_pdn_stripe -grid ties -layer Metal5 -width 2.0 -pitch $tie_pitch -offset [expr {2.5 * $row_height}] -nets VSS
add_pdn_stripe -grid ties -layer Metal5 -width 2.0 -pitch $tie_pitch -offset [expr {7.5 * $row_height}] -nets VDD
add_pdn_connect -grid ties -layers {Metal5 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo [list $keepout_x $keepout_y $keepout_x $keepout_y]
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
pdngen

# Keep supply pins only under the top's groups
# The grid builder adds short TopMetal1 straps at the east ends of the macro
# rows. They stay as wires but lose their pins, since no TopMetal2 strap of the
# top lies over them.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach pin_centre $pin_centres {
        if {abs($centre - $pin_centre) < 1.0} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

write_stage $::env(STAGE_OUTPUT)
