# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib report.tcl]
source [file join [file dirname [info script]] .. lib top_layout.tcl]
source [file join [file dirname [info script]] .. lib top_power.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set report_dir [file dirname $::env(STAGE_OUTPUT)]

# Buffer every port that switches
buffer_ports -inputs -outputs

# Keep the strip's cells out of the west and east channels
# The channels beside the partitions carry the outer pipes' test, MBIST and
# event nets and the port wires, so global placement must not fill their rows
# with strip logic. The blockages are soft, so that the port buffers and
# repair can still be legalized there.
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
  set box [[$block findInst $name] getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list 0 $low [ord::dbu_to_microns [$box xMin]] $high] -soft
  create_blockage -region [list [ord::dbu_to_microns [$box xMax]] $low [ord::dbu_to_microns [$die xMax]] $high] -soft
}

# Place the strip's cells around the fixed partitions and macros
# The target density stays near the strip's 62%, so that cells do not pile up
# at the corners of the buffer's macro block, where global routing ran over.
global_placement -timing_driven -density 0.65

# Move the request and texel port buffers into the channels beside their pins
# Each buffer goes to the middle of its channel at its pin's height, so that
# the wire from the top's pin to the partition's stays straight; the
# legalizer then takes it to the nearest free site of the channel's rows.
set channel_left [ord::dbu_to_microns [[[$block findInst u_pipe0] getBBox] xMin]]
set channel_right [expr {[ord::dbu_to_microns [$die xMax]] - [ord::dbu_to_microns [[[$block findInst u_pipe0] getBBox] xMax]]}]
set moved 0
foreach pattern {req*_* tex*_*} {
  foreach name [ports_matching $pattern] {
    set bterm [$block findBTerm $name]
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
      continue
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {[$pin xMin] == [$die xMin]} {
      set x [expr {[ord::microns_to_dbu [expr {$channel_left / 2}]] - $width / 2}]
    } else {
      set x [expr {[$die xMax] - [ord::microns_to_dbu [expr {$channel_right / 2}]] - $width / 2}]
    }
    $buffer setLocation $x [expr {$pin_y - $height / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "place: $moved request and texel port buffers moved beside their pins"
detailed_placement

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

# Buffer each scan input that a chain now reads directly
# The chains are stitched after the ports were buffered, and scan_in[39]
# reached its first flip-flop with nothing between, which sign-off's port
# buffer check failed once no hold buffer happened to land there.
foreach port [get_ports scan_in*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name scan_input
    puts "place: buffered [get_full_name $port]"
  }
}
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup again on the stitched netlist
# The chains' new loads and the legalization moves after the first repair
# can undo it: one run read -0.98 ns on the miss table's compare here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# Set the router's layer settings after placement
# Metal2 is cut by 30% everywhere and by half again over the strip's rows,
# where pin access takes most of it. The west and east channels hold only
# port buffers and keep the rest. The settings come only now, because the
# placer reads them too and swells the strip's cells for them.
set strip_low 1e12
set strip_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    set strip_low [expr {min($strip_low, [$box yMin])}]
    set strip_high [expr {max($strip_high, [$box yMax])}]
  }
}
set strip_span [list [ord::dbu_to_microns $strip_low] [ord::dbu_to_microns $strip_high]]
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_region_adjustment [list 0 [lindex $strip_span 0] [ord::dbu_to_microns [$die xMax]] [lindex $strip_span 1]] \
  -layer Metal2 -adjustment 0.5

# Route globally to judge the placement
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

# Write the inputs of the drop check with the strip's own cells placed
# The partitions keep the power of their own databases, and the strip's
# cells and macros draw what the sustained activity gives them.
estimate_parasitics -placement
set handle [open $::env(PIPE_POWER)]
set pipe_power [string trim [read $handle]]
close $handle
set_sustained_activity
set own {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfe_pipe"} {
    lappend own $inst
  }
}
set own_power [instances_power $own]
puts [format "power: four partitions %.1f mW, strip cells and macros %.1f mW, %.1f mW in all" \
  [expr {4e3 * $pipe_power}] [expr {1e3 * $own_power}] [expr {1e3 * (4 * $pipe_power + $own_power)}]]
write_drop_inputs $report_dir $pipe_power

report_stage $report_dir
write_stage $::env(STAGE_OUTPUT)
