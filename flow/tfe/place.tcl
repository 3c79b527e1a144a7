# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]

set block [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_OUTPUT)]

# Place the strip's cells around the fixed partitions and macros
global_placement -timing_driven -density 0.70

# Repair slew, load and fanout, scan_en and test_mode too
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup in every mode at the slow corner
repair_timing -setup -setup_margin 0.0
detailed_placement
improve_placement

# Stitch the strip's chains 32 to 38 on clk and chain 39 on reg_clk
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  lappend register_flops [$block findInst [get_full_name $cell]]
}
set core_flops {}
foreach inst [scan_flops] {
  if {[lsearch -exact $register_flops $inst] < 0} {
    lappend core_flops $inst
  }
}
set core_in {}
set core_out {}
for {set chain 32} {$chain < 39} {incr chain} {
  lappend core_in scan_in\[$chain\]
  lappend core_out scan_out\[$chain\]
}
stitch_scan_chains $core_flops $core_in $core_out *.stage1*
stitch_scan_chains $register_flops {scan_in[39]} {scan_out[39]} *.stage1*
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Judge the routing room with the router's own layer settings
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
check_routability -allow_congestion -report_file $report_dir/congestion.rpt

# Check the drop again with the strip's own cells placed
# The partitions and the buffer's macros keep the floorplan's estimates, and
# the strip's cells draw what the default activity gives them.
estimate_parasitics -placement
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  set_pdnsim_inst_power -inst $name -power 0.086
}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0068
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file dirname $::env(STAGE_INPUT)]/taps_$net.csv \
    -voltage_file $report_dir/drop_$net.csv
}

report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
