# Partition placement

source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]

set report_dir [file dirname $::env(STAGE_OUTPUT)]

# Place globally
global_placement -timing_driven -density 0.70

# Repair slew, load and fanout, scan_en and test_mode too
# Both enables are held by case analysis in the functional mode, so their
# nets are only buffered with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup in every mode at the slow corner
repair_timing -setup -setup_margin 0.0
detailed_placement
improve_placement

# Stitch the chains along the placement, then buffer their new loads
# Stitching comes after setup repair, which would otherwise rebuild the
# scan connections out of nearby logic that happens to carry the same value.
stitch_scan_chains [scan_flops] [ports_matching scan_in*] [ports_matching scan_out*] *.stage1*

# Put a buffer between every port that switches and its logic
# Sign-off wants one at each such port. This comes after stitching, so that
# the scan inputs are buffered in front of their first flop.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Judge the routing room with the router's own layer settings
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
judge_routability $report_dir/congestion.rpt

estimate_parasitics -placement
report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
