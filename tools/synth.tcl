# Synthesis of one level

lassign $argv level out_dir sdc threads
set sources [lrange $argv 4 end]
if {$level ni {tfe tfe_pipe} || [llength $sources] == 0} {
  error "usage: gatesyn tools/synth.tcl tfe|tfe_pipe OUT_DIR SDC THREADS RTL.."
}
file mkdir $out_dir
puts "synth: $level, [llength $sources] sources, $threads threads"
set_thread_count $threads

# Read the slow corner, the cells first for their units and the macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Take wires from the process, not from a wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar cells that the layout must not receive
# The plain clock gate has no test enable, scan flops are swapped in during
# layout, delay cells are for hold repair, and the design has no three-state
# or bus-holder nets. sg13g2_dfrbp_2 is barred by the platform.
set_dont_use {sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the text under its own name and polarity, also
# constant and equal ones, so that the RTL check can pair them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates from register enables with the kit gate that has a test enable
set_clock_gating -cells sg13g2_slgcp_1

# Read the design; at the top every pipe stays an instance of its hardened block
if {$level eq "tfe"} {
  set_reset_inputs {rst_n reg_rst_n}
  read_rtl -top tfe -blackbox tfe_pipe {*}$sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $level {*}$sources
}
puts "synth: constraints from $sdc"
read_sdc -read_dir /opt/signoff $sdc

puts "synth: building"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/mapped.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# Connect the inferred clock gates' test enables to scan_en
# Synthesis ties SCE of every gate that it infers to a tie-low cell, which
# would stop the gated registers in scan shift, so rewire those pins to the
# scan_en port.
set channel [open $out_dir/mapped.v]
set lines [split [read $channel] "\n"]
close $channel

# Find the nets that tie-low cells drive
set tie_nets [dict create]
set cell ""
foreach line $lines {
  if {[string match "  sg13g2_tielo *" $line]} {
    set cell tie
  } elseif {$cell eq "tie" && [regexp {\.L_LO\(\s*(\S+?)\s*\)} $line -> net]} {
    dict set tie_nets $net 1
    set cell ""
  }
}

# Rewire the SCE pin of each inferred gate
set rewired {}
set freed {}
set gates 0
set connected 0
set cell ""
foreach line $lines {
  if {[string match "  sg13g2_slgcp_1 clockgate*" $line]} {
    set cell gate
    incr gates
  } elseif {$cell eq "gate" && [string match "*.SCE(*" $line]} {
    if {![regexp {\.SCE\(\s*(\S+?)\s*\)} $line -> old] || ![dict exists $tie_nets $old]} {
      error "clock gate test enable is not driven by a tie-low cell: $line"
    }
    if {$old ni $freed} {
      lappend freed $old
    }
    set line [regsub {\.SCE\([^)]*\)} $line {.SCE(scan_en)}]
    incr connected
    set cell ""
  }
  lappend rewired $line
}
if {$connected != $gates} {
  error "[expr {$gates - $connected}] of $gates inferred clock gates have no SCE pin"
}
set text [join $rewired "\n"]

# Drop each tie cell whose net keeps only its declaration and the tie cell
set removed 0
foreach net $freed {
  if {[regexp -all "\\m$net\\M" $text] == 2} {
    regsub "\\n\\s*wire\\s+$net\\s*;" $text "" text
    regsub "\\n\\s*sg13g2_tielo\\s+\\S+\\s*\\(\\s*\\.L_LO\\(\\s*$net\\s*\\)\\s*\\)\\s*;" $text "" text
    incr removed
  }
}
set channel [open $out_dir/synth.v w]
puts -nonewline $channel $text
close $channel
puts "synth: $gates inferred clock gates take their test enable from scan_en, $removed tie cells removed"

# Count the cells of the written netlist
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 latches 0 clock_gates 0 macros 0 blocks 0]
foreach line [split $text "\n"] {
  if {[string index $line end] ne "(" || ![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    continue
  }
  dict incr counts cells
  switch -glob -- $cell {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_tie* { dict incr counts ties }
    RM_IHPSG13_* { dict incr counts macros }
    tfe_pipe { dict incr counts blocks }
    default {
      dict incr counts logic
      switch -glob -- $cell {
        sg13g2_dfr* - sg13g2_sdf* { dict incr counts flops }
        sg13g2_dl* { dict incr counts latches }
        sg13g2_*lgcp* { dict incr counts clock_gates }
      }
    }
  }
}
set channel [open $out_dir/counts.txt w]
puts $channel "level $level"
dict for {name value} $counts {
  puts $channel "$name $value"
}
close $channel
puts "synth: [dict get $counts cells] cells, [dict get $counts logic] logic, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates, [dict get $counts macros] macros"
