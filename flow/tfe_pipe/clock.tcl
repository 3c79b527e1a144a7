# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib pipe_timing.tcl]
source [file join [file dirname [info script]] .. lib pipe_report.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]

# Build the tree from the clk pin, macros balanced with the registers
# Leaves drive eight sinks at most, the kit's fanout limit. The tree ignores
# the data paths, because a timing-driven tree clocked the macros 1.3 ns
# ahead of the registers, far beyond the skew that the top allows across the
# partition. No buffer distance is given: with one of 200 um the tree grew to
# 28 levels and 2.2 ns, against 11 levels and 1.5 ns without.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.12 -no_timing
estimate_parasitics -placement
report_tree $report_dir

# Read the constraints again now that the tree stands
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
estimate_parasitics -placement
report_hold_setup $report_dir

# Repair setup, with a little kept in hand for the routes
repair_timing -setup -setup_margin 0.05
detailed_placement

# Repair hold in every mode at both corners, 0.1 ns into the macros
add_macro_hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::register_hold_margin
detailed_placement
check_placement

# Time the stage with the constraints as written
remove_macro_hold_margin
estimate_parasitics -placement
report_tree $report_dir
report_hold_setup $report_dir
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
