# Partition global route

# Read the constraints against the built tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib pipe_timing.tcl]
source [file join [file dirname [info script]] .. lib pipe_report.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]

# Leave the router room on the crowded lower layers
# Metal2 holds the cells' pin access and Metal3 the short hops between rows,
# so detailed routing closes far faster when both are left a margin.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route on the gcell grid
# The router stops where edges lack real tracks. Overflow of a track or two
# into the adjustments' margin passes, and the congestion report names it.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_hold_setup $report_dir

# Repair setup and hold on the global routes, 0.1 ns of hold into the macros
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
add_macro_hold_margin
repair_timing -hold -hold_margin $::register_hold_margin
remove_macro_hold_margin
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
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
