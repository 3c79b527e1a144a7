# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib grid.tcl]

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

# Size the strip so that the top's own cells and macros fill 62% of the area
# outside the partitions
# The channel width must equal the partition floorplan's top_channel, which
# put the partition's supply pins under these groups.
set channel 30.0
set edge_margin 15.0
set utilization 0.62
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "tfe_pipe"} {
    set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set own_area [expr {$own_area + [scan_swap_area_growth]}]
set die_width [expr {$pipe_width + 2 * $channel}]
set fixed_height [expr {4 * $pipe_height + 4 * $channel + 2 * $edge_margin}]
set outside_needed [expr {$own_area / $utilization}]
set outside_fixed [expr {$die_width * $fixed_height - 4 * $pipe_width * $pipe_height}]

# The strip holds the buffer's two macro rows with logic above and below
# them, which sets its least height when the cells alone would ask for less.
set least_strip [expr {2 * $buffer_height + 120.0}]
set strip_height [expr {max(($outside_needed - $outside_fixed) / $die_width, $least_strip)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]
set die_height [expr {$fixed_height + $strip_height}]
puts [format "floorplan: own cells and macros %.0f um2 with scan, strip %.2f um, die %.2f x %.2f um" \
  $own_area $strip_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite
make_kit_tracks
set_routing_layers -signal $signal_layers

# Stack the partitions as rows, pipes 2 and 3 mirrored about the strip
set strip_bottom [expr {$edge_margin + 2 * $pipe_height + 2 * $channel}]
set strip_top [expr {$strip_bottom + $strip_height}]
set row_bottom [dict create \
  u_pipe3 $edge_margin \
  u_pipe2 [expr {$edge_margin + $pipe_height + $channel}] \
  u_pipe1 [expr {$strip_top + $channel}] \
  u_pipe0 [expr {$strip_top + 2 * $channel + $pipe_height}]]
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  set orientation [expr {$name in {u_pipe2 u_pipe3} ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $channel [dict get $row_bottom $name]] -orientation $orientation -exact
  [dict get $pipes $name] setPlacementStatus FIRM
}

# Place the buffer's macros as a two-by-two block at the strip's west end
# The lower row faces its pins down and the upper row up, so both face the
# logic between the block and the fill-bus pins on the strip's edges.
set block_left [snap_down [expr {$channel + 150.0}] $site_width]
set block_bottom [expr {($strip_bottom + $strip_top) / 2 - $buffer_height}]
set index 0
foreach inst $buffer_macros {
  set column [expr {$index % 2}]
  set upper [expr {$index / 2}]
  set x [expr {$block_left + $column * $buffer_width}]
  set y [expr {$block_bottom + $upper * $buffer_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$upper ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
  incr index
}
set keepout_x [expr {5 * $site_width}]
set keepout_y [expr {2 * $row_height}]
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y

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

# Put L2, register and test pins west within the strip, requests west and
# texels east at each pipe's row
set west_strip {}
foreach pattern {l2_* reg_* scan_* test_mode clk rst_n reg_clk reg_rst_n} {
  set west_strip [concat $west_strip [ports_matching $pattern]]
}
set_io_pin_constraint -pin_names $west_strip -region left:[expr {$strip_bottom + $keepout_y}]-[expr {$strip_top - $keepout_y}]
foreach pipe {0 1 2 3} {
  set bottom [dict get $row_bottom u_pipe$pipe]
  set top [expr {$bottom + $pipe_height}]
  set_io_pin_constraint -pin_names [ports_matching req${pipe}_*] -region left:$bottom-$top
  set_io_pin_constraint -pin_names [ports_matching tex${pipe}_*] -region right:$bottom-$top
}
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
set tech [[ord::get_db] getTech]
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

# Feed the rails of the west and east channels from their own narrow straps
set channel_strap 8.0
foreach {net centre} [list VDD 8.0 VSS 22.0 VSS [expr {$die_width - 8.0}] VDD [expr {$die_width - 22.0}]] {
  add_pdn_stripe -grid top -layer TopMetal2 -width $channel_strap -pitch $die_width -offset $centre \
    -number_of_straps 1 -nets $net
}

# Tie same-net groups on TopMetal1 in every channel
# The channels hold no rows, so the ties can be wide. The strip has no ties
# of its own: a tie of one net over the strip's rows stops the other net's
# rails from reaching TopMetal2, and the grid builder then fails on them, so
# the two channels beside the strip tie its groups instead.
set tie_width 10.0
foreach centre [list \
  [expr {$edge_margin + $pipe_height + $channel / 2}] \
  [expr {$strip_bottom - $channel / 2}] \
  [expr {$strip_top + $channel / 2}] \
  [expr {$strip_top + 1.5 * $channel + $pipe_height}]] {
  add_pdn_stripe -grid top -layer TopMetal1 -width $tie_width -pitch $die_height \
    -offset [expr {$centre - $tie_width / 2 - 1.0}] -number_of_straps 1 -nets VDD
  add_pdn_stripe -grid top -layer TopMetal1 -width $tie_width -pitch $die_height \
    -offset [expr {$centre + $tie_width / 2 + 1.0}] -number_of_straps 1 -nets VSS
}
add_pdn_connect -grid top -layers {Metal1 TopMetal2} -max_columns 8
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

# Check the grid's static drop with the taps as the only sources
# Before placement only the partitions and the buffer's macros draw current:
# each pipe is taken at 86 mW and each buffer macro at 6.8 mW, their shares
# of the sustained run's expected 0.4 W (0.19 W of it in the 28 macros).
set report_dir [file dirname $::env(STAGE_OUTPUT)]
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  set_pdnsim_inst_power -inst $name -power 0.086
}
foreach inst $buffer_macros {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0068
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  set sources [open $report_dir/taps_$net.csv w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    puts $sources [format "%.3f, %.3f, %.1f, %.2f" \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [ord::dbu_to_microns [$box getDX]] [expr {$net eq "VDD" ? 1.08 : 0.0}]]
  }
  close $sources
  analyze_power_grid -net $net -vsrc $report_dir/taps_$net.csv -voltage_file $report_dir/drop_$net.csv
}

write_stage $::env(STAGE_OUTPUT)
