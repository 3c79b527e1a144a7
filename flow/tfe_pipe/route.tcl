# Partition detailed route

# Read the constraints against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib pipe_timing.tcl]
source [file join [file dirname [info script]] .. lib pipe_report.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir

# Route in detail along the global route's guides
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# Mend what the router left, then count it
set remaining [mend_route]
puts "route: $remaining router violations left"
set opens [count_wiring_faults]
puts "route: $opens wiring faults"
check_antennas -report_file $report_dir/antenna.rpt

# Time the routed wires by extraction
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
report_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
