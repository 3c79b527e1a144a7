# Top ECO

# Read the routed database against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]
source [file join [file dirname [info script]] .. lib cap_limits.tcl]
source [file join [file dirname [info script]] .. lib clock_skew.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Extract with the kit's own rules, which sign-off reads
# Sign-off also takes the slow corner at about 11% over those rules. On
# release 1.1's top its setup slack was 0.44 ns below the flow's on the
# strip's long compare paths (-0.352 ns against +0.088 ns), 0.14 ns of it
# from the rules, so setup is repaired with 0.3 ns in hand.
set extract_args [list -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
set setup_margin 0.3

# Hold the buffer macros' inputs to 0.2 ns of hold and the registers' to 0.03 ns
# The extra 0.17 ns stands as a hold uncertainty on the macros' clock pins
# while the ECO judges and repairs. With 0.1 ns in hand on the flow's
# extraction, sign-off's fast corner read -0.021 ns at three BIST data inputs
# of the fill buffer's macros on release 1.1's top.
set macro_clock_pins [buffer_macro_clock_pins]
set_clock_uncertainty -hold 0.22 [get_pins $macro_clock_pins]
set hold_margin 0.03

# Keep 12% of each cell output's capacitance limit in hand
# Sign-off's first whole run of the top found 11 outputs of one-drive buffers
# up to 323 fF against their limit of 300 fF, where the flow had seen none.
tighten_cap_limits 0.12

# Hold every slew to 1 ns, against the 2.507 ns that Liberty allows
# Sign-off's slow corner takes the most resistance and capacitance. On the
# first layout with the strip's feed spurs it read 2.91 ns at four pins of a
# scan enable net where the flow's extraction had them within Liberty's
# limit, and on release 1.1's top a compare path through a 1.78 ns slew was
# 0.4 ns slower than the flow had timed it. The limit is set in this session
# only and is not written out.
set_max_transition 1.0 [current_design]

# Even out the strip's clock tree and pad the outputs' hold on sign-off's
# own parasitics of the evened layout
# Flat timing judges the tree's spread with derates, the latest arrival less
# the earliest early one, against 0.6 ns, and the flow's extraction reads the
# long clock wires too fast to judge it (see flow/lib/clock_skew.tcl). The
# spread is brought to 0.55 ns at the slow corner in the strip, which holds
# the earliest and the latest sinks of the design: on the working sign-off of
# the RTL repairs the partitions' registers arrived at 2.95 to 3.12 ns and the
# strip's at 2.82 to 3.23 ns. The new cells alone are placed, and only the
# touched nets are routed again.
set skew_scene [lindex $::env(MODES) 0]_slow
read_signoff_parasitics $::env(SIGNOFF_PARASITICS)
report_strip_skew $skew_scene "before the clock edits"
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] 1
  }
}
remove_fillers
global_route -start_incremental
set touched [join_far_macro_clock_pins 400]
lappend touched {*}[delay_early_clock_leaves $skew_scene 0.55 sg13g2_buf_8 3]
lappend touched {*}[pad_output_hold 0.2 1.0 sg13g2_dlygate4sd1_1]
report_strip_skew $skew_scene "after the clock edits, on unrouted new wires"
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_skew.rpt -droute_time_limit 1200 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
puts "skew: [llength [lsort -unique $touched]] nets routed again"

# Count the router's markers and the ends that miss on the extracted wires
proc count_markers {file} {
  detailed_route -check_only -output_drc $file
  set handle [open $file]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}
proc worst_slacks {margin} {
  set setup 1.0
  set hold 1.0
  foreach scene [get_scenes] {
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e9)}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e9 - $margin)}]
  }
  return [list $setup $hold]
}
set markers [count_markers $report_dir/drc_before.rpt]
extract_parasitics {*}$extract_args
lassign [worst_slacks $hold_margin] worst_setup worst_hold
puts [format "eco: %d router markers, worst setup slack %.3f ns, worst hold slack %.3f ns past its margin, %d slew, load and fanout violations" \
  $markers $worst_setup $worst_hold [limit_violations]]

# Repair the misses on the routed database, fillers out of the way
# The repair routes the touched nets again and takes back a round that loses.
set changed 0
if {$worst_setup < $setup_margin || $worst_hold < 0.0 || [limit_violations] > 0} {
  remove_fillers
  repair_routed $setup_margin $hold_margin $extract_args [list -cap_margin 12] [list -output_drc $report_dir/drc.rpt]
  # Buffers that the repair added carry only their Liberty limits
  tighten_cap_limits 0.12
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  set changed 1
}

# Repair the limits of the scan enable and test mode trees
# Both ports are held constant in every mode, so the timer gives their nets
# no slew and the repair above leaves them as they are. Sign-off judges their
# slew all the same, and on the first layout with the strip's feed spurs it
# read 2.91 ns on a scan enable net that crossed the fill buffer's macros
# behind one inverter. The constants are lifted while the limits are
# repaired, and set again as the constraints give them.
set test_ports [get_ports {scan_en test_mode}]
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis $test_ports
}
if {[limit_violations] > 0} {
  puts "eco: [limit_violations] slew, load and fanout violations with the test inputs free"
  remove_fillers
  repair_routed 0.0 none $extract_args [list -cap_margin 12] [list -output_drc $report_dir/drc.rpt]
  tighten_cap_limits 0.12
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  set changed 1
}
foreach mode $::env(MODES) {
  set_mode $mode
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $test_ports
}
set_mode [lindex $::env(MODES) 0]

# Route the nets under the router's markers again from scratch
# Each try draws the router's choices anew, and the tries stop once no
# marker is left.
set report $report_dir/drc_before.rpt
for {set try 1} {$try <= 3 && $markers > 0} {incr try} {
  set nets {}
  set handle [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {![string match net:* $name] && $name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  close $handle
  global_route -start_incremental
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc.rpt -droute_time_limit 1200 -or_seed $try -verbose 1
  set report $report_dir/drc_try$try.rpt
  set markers [count_markers $report]
  puts "eco: try $try routed [llength $nets] nets under markers again, $markers router markers left"
  set changed 1
}
if {$changed} {
  extract_parasitics {*}$extract_args
  lassign [worst_slacks $hold_margin] worst_setup worst_hold
  set markers [count_markers $report_dir/drc.rpt]
  puts [format "eco: after the repair %d router markers, worst setup slack %.3f ns, worst hold slack %.3f ns past its margin, %d slew, load and fanout violations" \
    $markers $worst_setup $worst_hold [limit_violations]]
} else {
  puts "eco: nothing to repair"
}
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]

# Time the result with the constraints as written
puts "eco: [count_wiring_faults] wiring faults, [check_antennas -report_file $report_dir/antenna.rpt] antenna violations"
report_flat_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
