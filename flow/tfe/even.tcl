# Top clock tree on the routed wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $report_dir
set extract_args [list -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules]

# Even out the clock tree on the routed wires
# The tree builder balances on estimated wires, and the routes stretch some
# branches far more than others: on release 1.1's layouts one net below a
# strip trunk grew from 0.09 to 0.29 pF, and the flat skew with derates came
# to 0.68 and 0.69 ns against 0.6 ns. The session holds the slow corner
# alone. With the fast corner loaded as well, the rounds were taken back for
# a few ps of hold, which the ECO stage repairs after them. The aim of
# 0.2 ns is what the builder reached on estimated wires.
remove_fillers
extract_parasitics {*}$extract_args
report_flat_tree $report_dir/before
even_routed_clock_tree 0.2 5 $extract_args [list -output_drc $report_dir/drc.rpt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

extract_parasitics {*}$extract_args
report_flat_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
