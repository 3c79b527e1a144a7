# Top final database

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ROUTER_STEPS)

# Check what is handed on
check_placement
set drc_report [file dirname $::env(STAGE_OUTPUT)]/drc.rpt
detailed_route -check_only -output_drc $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "finish: $markers router markers, supply wires included"
puts "finish: [count_wiring_faults] wiring faults"
puts "finish: [check_antennas] antenna violations"

# Write the database, its DEF and the netlist
write_stage $::env(STAGE_OUTPUT)
write_verilog $::env(STAGE_OUTPUT).v
