# Top global route

# Read the constraints against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Guard the partitions' pins with diodes before routing
# The top's wires at a partition input charge gates that the partition's view
# describes only in part, and so do the wires at the gates that its outputs
# drive. Each input gets a diode beside its pin and each gate that an output
# drives a diode beside the gate. Nets whose pins lie within
# 60 um of each other, such as the port wires across the west and east
# channels, hold too little metal to break the rule and are left out, and so
# are nets that run only between two partitions, because the channels between
# them hold no rows.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set short_net 60.0
set guarded 0
set skipped 0
set short 0
proc add_diode {net iterm} {
  set block [ord::get_db_block]
  set name antenna_[$iterm getId]
  set diode [odb::dbInst_create $block $::diode_master $name]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
}
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set span [net_span $net]
    if {$span < $short_net} {
      incr short
      continue
    }
    set gates {}
    set cells 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        incr cells
        if {[$other isInputSignal]} {
          lappend gates $other
        }
      }
    }
    if {[$iterm isOutputSignal]} {
      foreach gate $gates {
        add_diode $net $gate
        incr guarded
      }
    } elseif {$cells > 0 || [llength [$net getBTerms]] > 0} {
      add_diode $net $iterm
      incr guarded
    } else {
      incr skipped
    }
  }
}
puts "antenna: $guarded diodes beside partition inputs and the gates that partitions drive, $short short nets and $skipped nets between partitions left out"
global_connect
detailed_placement
check_placement

# Leave the router room on the crowded lower layers
# Metal2 is cut by 30% everywhere and by half again over the strip's rows,
# where pin access takes most of it, as in the placement's trial route.
set die [$block getDieArea]
set strip_low 1e12
set strip_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    set strip_low [expr {min($strip_low, [$box yMin])}]
    set strip_high [expr {max($strip_high, [$box yMax])}]
  }
}
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_region_adjustment [list 0 [ord::dbu_to_microns $strip_low] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $strip_high]] \
  -layer Metal2 -adjustment 0.5

# Route on the gcell grid, stopping on any overflow
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_flat_tree $report_dir
report_hold_setup $report_dir

# Repair setup and hold on the global routes
# The buffer macros' inputs keep their 0.1 ns of hold, as in the tree stage.
set macro_clock_pins [buffer_macro_clock_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
set_clock_uncertainty -hold 0.12 [get_pins $macro_clock_pins]
repair_timing -hold -hold_margin 0.03
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $report_dir/antenna.rpt

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 rule M1.b, so none are placed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

estimate_parasitics -global_routing
report_flat_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
