# Top detailed route

# Read the constraints against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Route in detail along the global route's guides
# A route that has not closed after 40 minutes is stopped with its markers
# left, so that a run that does not converge ends and reports.
detailed_route -output_drc $report_dir/drc.rpt -droute_time_limit 2400 -verbose 1

# Repair the antennas that the detailed routes break, and route again
# The partition's view gives its pins' gate areas, so nets between two
# partitions, which have no diode of their own, are judged here too.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "route: $violations antenna violations before repair round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $report_dir/drc.rpt -droute_time_limit 1200 -verbose 1
}

# Mend what the router left, then count it
set remaining [mend_route]
puts "route: $remaining router violations left"
set faults [count_wiring_faults]
puts "route: $faults wiring faults"
puts "route: [check_antennas -report_file $report_dir/antenna.rpt] antenna violations"

# Time the routed wires by extraction
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
report_flat_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
