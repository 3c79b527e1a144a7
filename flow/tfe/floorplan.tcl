# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib grid.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]
source [file join [file dirname [info script]] .. lib top_power.tcl]

set block [ord::get_db_block]
set site [find_site CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find the partitions and the fill buffer's macros
set pipes {}
set buffer_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tfe_pipe"} {
    dict set pipes [$inst getName] $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend buffer_macros $inst
  }
}
set buffer_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffer_macros]
if {[dict size $pipes] != 4 || [llength $buffer_macros] != 4} {
  error "floorplan: the top needs four partitions and four buffer macros, found [dict size $pipes] and [llength $buffer_macros]"
}
set pipe_master [[dict get $pipes u_pipe0] getMaster]
set pipe_width [ord::dbu_to_microns [$pipe_master getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe_master getHeight]]
set buffer_master [[lindex $buffer_macros 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Lay the rows out on the global router's gcells
# The router's gcells are 15 Metal2 tracks on a side (7.2 um), counted from
# the die's origin. Each partition's west edge and strip-side edge is put on a
# gcell boundary, so that the gcells that hold its pins are not split by its
# edge, and every partition sits on the top's tracks, so that its pins lie on
# them.
set tech [[ord::get_db] getTech]
set pitch_x [ord::dbu_to_microns [[$tech findLayer Metal2] getPitch]]
set pitch_y [ord::dbu_to_microns [[$tech findLayer Metal3] getPitch]]
set gcell [expr {15 * $pitch_x}]
set channel_limit 30.0
set channel [expr {floor($channel_limit / $gcell) * $gcell}]
# The north and south margins hold a TopMetal1 tie of each net, which joins
# the far ends of the groups fed from the other edge to the taps.
set edge_margin [expr {4 * $gcell}]

# Place an edge at the last gcell boundary that keeps the channel within its
# limit, on the top's horizontal track grid
proc next_edge {previous offset} {
  upvar gcell gcell pitch_y pitch_y channel_limit channel_limit
  set edge [snap_near [expr {floor(($previous + $channel_limit + $offset) / $gcell) * $gcell}] $pitch_y]
  while {$edge - $offset - $previous > $channel_limit + 1e-6} {
    set edge [expr {$edge - $pitch_y}]
  }
  return $edge
}

# Size the strip for 62% once placed and repaired
# The first placement grew the strip's cells by 9.2% in repair, so the strip
# is sized for 10% more cell area than the swapped netlist has. The west and
# east channels beside the partitions hold only the port buffers and count
# for nothing here.
set utilization 0.62
set repair_growth 0.10
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "tfe_pipe"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [scan_swap_area_growth]}]
set placed_area [expr {$cell_area * (1.0 + $repair_growth) + $macro_area}]
set die_width [expr {$pipe_width + 2 * $channel}]

# The strip holds the buffer's two macro rows with logic above and below
# them, which sets its least height when the cells alone would ask for less.
set least_strip [expr {2 * $buffer_height + 120.0}]
set strip_height [expr {max($placed_area / ($utilization * $die_width), $least_strip)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]

# Stack the rows from the south edge
# Pipes 2 and 3 are mirrored, so their strip side is their north edge. The
# strip starts on a row, so that none of its rows is lost to the channel.
set pipe3_top [snap_near [expr {ceil(($edge_margin + $pipe_height) / $gcell) * $gcell}] $pitch_y]
set pipe2_top [next_edge $pipe3_top $pipe_height]
set strip_bottom [expr {floor(($pipe2_top + $channel_limit) / $row_height) * $row_height}]

# Grow the strip by whole rows until the channel north of it is wide enough
# for the two TopMetal1 ties, which need 22 um and a clearance to the rails.
set least_channel [expr {$channel_limit - 3.0}]
while 1 {
  set strip_top [expr {$strip_bottom + $strip_height}]
  set pipe1_bottom [next_edge $strip_top 0.0]
  if {$pipe1_bottom - $strip_top >= $least_channel} {
    break
  }
  set strip_height [expr {$strip_height + $row_height}]
}
set pipe0_bottom [next_edge [expr {$pipe1_bottom + $pipe_height}] 0.0]
set die_height [expr {ceil(($pipe0_bottom + $pipe_height + $edge_margin) / $pitch_y) * $pitch_y}]
set row_bottom [dict create \
  u_pipe3 [expr {$pipe3_top - $pipe_height}] \
  u_pipe2 [expr {$pipe2_top - $pipe_height}] \
  u_pipe1 $pipe1_bottom \
  u_pipe0 $pipe0_bottom]
puts [format "floorplan: own cells %.0f um2 with scan, macros %.0f um2, %.0f um2 expected once repaired" \
  $cell_area $macro_area $placed_area]
puts [format "floorplan: strip %.2f um at %.1f%% once repaired, die %.2f x %.2f um, gcell %.2f um" \
  $strip_height [expr {100.0 * $placed_area / ($die_width * $strip_height)}] $die_width $die_height $gcell]
foreach {name low high} [list \
  margin 0.0 [dict get $row_bottom u_pipe3] \
  pipe3-pipe2 $pipe3_top [dict get $row_bottom u_pipe2] \
  pipe2-strip $pipe2_top $strip_bottom \
  strip-pipe1 $strip_top $pipe1_bottom \
  pipe1-pipe0 [expr {$pipe1_bottom + $pipe_height}] $pipe0_bottom \
  margin [expr {$pipe0_bottom + $pipe_height}] $die_height] {
  puts [format "floorplan: channel %s %.2f um" $name [expr {$high - $low}]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite
make_kit_tracks
set_routing_layers -signal $signal_layers

foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  set orientation [expr {$name in {u_pipe2 u_pipe3} ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $channel [dict get $row_bottom $name]] -orientation $orientation -exact
  [dict get $pipes $name] setPlacementStatus FIRM
}

# Place the buffer's macros as a two-by-two block near the strip's west end
# The block starts east of every strap in the west quarter of the die: both
# groups at a tenth of the die width, the first pair of VDD straps between
# the VSS groups and the first straps of the VSS group at 0.3. The strip's
# rows west of it then run under straps of each net and are fed from both
# ends.
# The lower row faces its pins down and the upper row up, so both face the
# logic between the block and the fill-bus pins on the strip's edges.
set keepout_x [expr {5 * $site_width}]
set keepout_y [expr {2 * $row_height}]
set block_left [expr {$channel + 150.0}]
foreach strap [concat [top_strap_groups $die_width] [top_gap_straps $die_width]] {
  lassign $strap net centre width
  if {$centre < 0.25 * $die_width} {
    set block_left [expr {max($block_left, $centre + $width / 2 + $keepout_x)}]
  }
}
set block_left [expr {ceil($block_left / $site_width) * $site_width}]
# Leave eight Metal3 pitches (3.36 um) between the two macro rows
# The macros' N-wells and edge Metal2 reach their facing edges. Abutted, the
# wells stand 0.01 um apart against 0.62 um (NW.b) and the Metal2 0.06 um
# against 0.21 um (M2.b). The gap also clears the kit's widest well spacing
# (NBL.c, 3.2 um), as the partition's 3.84 um between its macros does.
set row_gap [expr {8 * $pitch_y}]
set block_bottom [snap_near [expr {($strip_bottom + $strip_top - $row_gap) / 2 - $buffer_height}] $pitch_y]
# The two columns stand 16 gcells apart, which gives the wires and the clock
# tree a way across the block in its middle. The macros block Metal1 to
# Metal4, and Metal5 runs east and west only, so a wire between the logic
# north and south of the block crosses it in this gap or round its ends. With
# three gcells, 206 of the 307 nets that cross went round the ends, 466 mm of
# wire in all, and on release 1.1's top sign-off's slowest compare path had
# five nets of 1.6 to 2.6 mm for pins 320 um apart. Each gcell of the gap
# carries about 20 of those wires on Metal2 and Metal4. Abutted, each macro's
# grid also ended at the shared edge, with the TopMetal1 pads of the two grids
# under one strap 0.5 um apart, closer than the layer's spacing.
set column_gap [expr {ceil(16 * $gcell / $site_width) * $site_width}]

# Keep every column edge clear of the straps
# Where a strap lay across a macro's edge, the macro's Metal5 stripes reached
# it beside the macro and their cuts to it met the stacks that join the
# rows' rails to the same strap: with the gap above, 154 cut short and
# spacing markers at the west column's east edge and the east column's east
# edge. The block moves east and the gap widens by sites until each edge
# stands in the space between two straps, its keepout included.
proc under_strap {x straps keepout} {
  foreach strap $straps {
    lassign $strap net centre width
    if {abs($x - $centre) < $width / 2 + $keepout} {
      return 1
    }
  }
  return 0
}
set all_straps [concat [top_strap_groups $die_width] [top_gap_straps $die_width]]
set least_left $block_left
while {[under_strap $block_left $all_straps $keepout_x] \
    || [under_strap [expr {$block_left + $buffer_width}] $all_straps $keepout_x]} {
  set block_left [expr {$block_left + $site_width}]
  if {$block_left > $least_left + 60.0} {
    error "floorplan: no place for the buffer's west column clear of the straps"
  }
}
set least_gap $column_gap
while {[under_strap [expr {$block_left + $buffer_width + $column_gap}] $all_straps $keepout_x] \
    || [under_strap [expr {$block_left + 2 * $buffer_width + $column_gap}] $all_straps $keepout_x]} {
  set column_gap [expr {$column_gap + $site_width}]
  if {$column_gap > $least_gap + 60.0} {
    error "floorplan: no place for the buffer's east column clear of the straps"
  }
}
puts [format "floorplan: buffer macros from %.2f um, columns %.2f um apart" $block_left $column_gap]
set index 0
foreach inst $buffer_macros {
  set column [expr {$index % 2}]
  set upper [expr {$index / 2}]
  set x [expr {$block_left + $column * ($buffer_width + $column_gap)}]
  set y [expr {$block_bottom + $upper * ($buffer_height + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$upper ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
  incr index
}
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

# Drop the rows between the buffer's two columns
# The gap is a routing channel, and the straps over it are all of one net
# (VSS). With rows in it, the grid builder fed their VDD rails from a VDD
# stripe of its own on TopMetal2, 2.37 um wide and 297 um long, which stood
# 4.3 um from the 19 um VSS straps on either side: TopMetal2 needs 5.0 um
# beside a wide line over 50 um of parallel run, and release 1.1's top
# sign-off marked it twice. Without rows the gap needs no rails.
set gap_low [expr {$block_left + $buffer_width}]
set gap_high [expr {$gap_low + $column_gap}]
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box xMin]] >= $gap_low - 0.01 \
      && [ord::dbu_to_microns [$box xMax]] <= $gap_high + 0.01} {
    odb::dbRow_destroy $row
    incr gap_rows
  }
}
puts "floorplan: $gap_rows rows dropped between the buffer's columns"

# Drop the rows of the channels between rows and of the edge margins
# These carry only the straight wires between facing pins and the TopMetal1
# ties, so they hold no cells and need no rails.
set kept_spans [list [list $strip_bottom $strip_top]]
dict for {name bottom} $row_bottom {
  lappend kept_spans [list $bottom [expr {$bottom + $pipe_height}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  set inside 0
  foreach span $kept_spans {
    if {$low >= [lindex $span 0] - 0.01 && $high <= [lindex $span 1] + 0.01} {
      set inside 1
    }
  }
  if {!$inside} {
    odb::dbRow_destroy $row
  }
}

# Put each request and texel port straight across from its partition pin
# The top's pin takes the partition pin's layer and track, so that each
# connection is one straight wire through its port buffer in the channel.
set across 0
foreach pipe {0 1 2 3} {
  set pipe_inst [dict get $pipes u_pipe$pipe]
  foreach {pattern x} [list req${pipe}_* 0.0 tex${pipe}_* $die_width] {
    foreach name [ports_matching $pattern] {
      set iterm [partition_iterm [$block findBTerm $name] $pipe_inst]
      if {$iterm eq "NULL"} {
        error "floorplan: $name does not reach u_pipe$pipe"
      }
      lassign [iterm_shape $iterm] layer pin_x pin_y
      place_pin -pin_name $name -layer [$layer getName] -location [list $x $pin_y] -force_to_die_boundary
      incr across
    }
  }
}
puts "floorplan: $across request and texel pins straight across from their partition pins"

# Put L2, register and test pins west within the strip
set west_strip {}
foreach pattern {l2_* reg_* scan_* test_mode clk rst_n reg_clk reg_rst_n} {
  set west_strip [concat $west_strip [ports_matching $pattern]]
}
set_io_pin_constraint -pin_names $west_strip -region left:[expr {$strip_bottom + $keepout_y}]-[expr {$strip_top - $keepout_y}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4

# Swap in scan flops before the grid is built
swap_scan_flops scan_en

# Lay the strap groups on TopMetal2, running the full die height
# TopMetal2 prefers horizontal wires and TopMetal1 vertical ones, and the grid
# builder draws straps only along a layer's preferred direction. Both
# directions are turned for this step alone, so that the groups run north to
# south and the ties east to west, and are put back before the database is
# written.
connect_supplies
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
$top_metal1 setDirection HORIZONTAL
$top_metal2 setDirection VERTICAL

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
foreach strap [top_strap_groups $die_width] {
  lassign $strap net centre width
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -pitch $die_width -offset $centre \
    -number_of_straps 1 -nets $net -extend_to_boundary
}

# Feed each net's rails halfway across the long gaps between its groups
foreach strap [top_gap_straps $die_width] {
  lassign $strap net centre width
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -pitch $die_width -offset $centre \
    -number_of_straps 1 -nets $net -extend_to_boundary
}

# Feed the rails of the west and east channels from their own narrow straps
set channel_strap 8.0
foreach {net centre} [list VDD 8.0 VSS 22.0 VSS [expr {$die_width - 8.0}] VDD [expr {$die_width - 22.0}]] {
  add_pdn_stripe -grid top -layer TopMetal2 -width $channel_strap -pitch $die_width -offset $centre \
    -number_of_straps 1 -nets $net
}

# Tie same-net groups on TopMetal1 in every channel and both margins
# These spans hold no rows, so each tie crosses both nets' groups over the
# full die width. A tie keeps 3.5 um from the rows of the strip and of the
# west and east channels, whose via stacks reach TopMetal2 through
# TopMetal1, and 1 um from the south edge. The grid builder wants a strap's
# offset to lie one strap width inside the die, so the north tie keeps 7 um
# from the north edge.
set tie_spans [list \
  [list 0.0 [dict get $row_bottom u_pipe3] 1.0 3.5] \
  [list $pipe3_top [dict get $row_bottom u_pipe2] 3.5 3.5] \
  [list $pipe2_top $strip_bottom 3.5 3.5] \
  [list $strip_top $pipe1_bottom 3.5 3.5] \
  [list [expr {$pipe1_bottom + $pipe_height}] $pipe0_bottom 3.5 3.5] \
  [list [expr {$pipe0_bottom + $pipe_height}] $die_height 3.5 7.0]]
set tie_gap 2.0
foreach span $tie_spans {
  lassign $span low high low_clearance high_clearance
  set room [expr {$high - $low - $low_clearance - $high_clearance - $tie_gap}]
  set tie_width [expr {min(12.0, floor(5.0 * $room) / 10.0)}]
  set tie_spacing [expr {$room - 2 * $tie_width + $tie_gap}]
  set power_tie [expr {$low + $low_clearance + $tie_width / 2}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $tie_width -pitch $die_height -allow_out_of_core \
    -offset $power_tie -spacing $tie_spacing -number_of_straps 1 -nets {VDD VSS} -starts_with POWER
  if {abs($low - $strip_top) < 1e-6} {
    set north_power_tie $power_tie
  } elseif {abs($high - $strip_bottom) < 1e-6} {
    set south_ground_tie [expr {$power_tie + $tie_width + $tie_spacing}]
  }
  puts [format "grid: ties of %.1f um in the span from %.2f to %.2f um" $tie_width $low $high]
}

# Join the rails to the straps with stacks of four columns of cuts
# A stack stands in every row under every strap, and its pads on Metal2 to
# Metal4 cut the vertical tracks below it. Stacks of eight columns took a
# tenth of the strip's vertical tracks and left the global route over
# capacity beside the buffer macros.
add_pdn_connect -grid top -layers {Metal1 TopMetal2} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins and the buffer's Metal4 pins
define_pdn_grid -name pipes -macro -cells {tfe_pipe} -voltage_domains CORE
add_pdn_connect -grid pipes -layers {TopMetal1 TopMetal2}
define_pdn_grid -name buffer -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid buffer -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal2}
pdngen -dont_add_pins

$top_metal1 setDirection VERTICAL
$top_metal2 setDirection HORIZONTAL

# Feed the other net's rails from TopMetal1 spurs inside each strap group
# Under a group of eight straps of one net, the other net's rails ran up to
# 270 um between feeds, and near those feeds they and the cells' supply pins
# carried more than the current density bar allows. A spur in every second
# gap of a group drops from the tie of its net in the channel beside the
# strip and crosses all of the strip's rows, over the buffer's macros too,
# which block no layer above Metal4. VDD comes from the north and VSS from
# the south, because there the tie of that net lies next to the strip.
set spur_width 3.0
set spurs 0
foreach spur [top_feed_spurs $die_width] {
  lassign $spur net centre
  if {$net eq "VDD"} {
    set spur_bottom $strip_bottom
    set spur_top $north_power_tie
  } else {
    set spur_bottom $south_ground_tie
    set spur_top $strip_top
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $top_metal1 \
    [ord::microns_to_dbu [expr {$centre - $spur_width / 2}]] [ord::microns_to_dbu $spur_bottom] \
    [ord::microns_to_dbu [expr {$centre + $spur_width / 2}]] [ord::microns_to_dbu $spur_top] STRIPE
  incr spurs
}

# Join the spurs to the rails below them
# The grids above are cleared first, so that this pass adds only the spurs'
# via stacks.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spurs -existing
add_pdn_connect -grid spurs -layers {Metal1 TopMetal1} -max_columns 4
pdngen -dont_add_pins
puts "grid: $spurs TopMetal1 spurs of $spur_width um across the strip"

# Make the ten taps the top's only supply pins, at the groups' die-edge ends
set tap_depth 10.0
foreach share {0.1 0.3 0.5 0.7 0.9} north {VDD VSS VDD VSS VDD} {
  set centre [expr {round($share * $die_width * 10) / 10.0}]
  foreach strap [top_strap_groups $die_width] {
    lassign $strap net strap_centre width
    if {abs($strap_centre - $centre) > 200.0} {
      continue
    }
    set x1 [ord::microns_to_dbu [expr {$strap_centre - $width / 2}]]
    set x2 [ord::microns_to_dbu [expr {$strap_centre + $width / 2}]]
    set edge [expr {$net eq $north ? $die_height : 0.0}]
    set y1 [ord::microns_to_dbu [expr {$edge > 0 ? $edge - $tap_depth : 0.0}]]
    set y2 [ord::microns_to_dbu [expr {$edge > 0 ? $edge : $tap_depth}]]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
      $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
}

# Check that each net's grid is connected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Write the inputs of the drop check
# Before placement only the partitions and the buffer's macros draw current.
# Each partition draws what its own database gives at the sustained rate,
# and the buffer's macros what their Liberty gives with both ports busy. The
# drop is solved once the stage is written (flow/tfe/drop.tcl).
set handle [open $::env(PIPE_POWER)]
set pipe_power [string trim [read $handle]]
close $handle
set_sustained_activity
set buffer_power [instances_power $buffer_macros]
puts [format "power: four partitions %.1f mW, buffer macros %.1f mW, %.1f mW in all" \
  [expr {4e3 * $pipe_power}] [expr {1e3 * $buffer_power}] [expr {1e3 * (4 * $pipe_power + $buffer_power)}]]
write_drop_inputs [file dirname $::env(STAGE_OUTPUT)] $pipe_power

write_stage $::env(STAGE_OUTPUT)
