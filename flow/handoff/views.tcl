# Hand-off views

# Write the parasitics of the routed wires
# The timer gets the couplings as capacitance to ground, as the flow timed
# them, so the file carries one capacitance per node.
proc write_handoff_spef {rules spef} {
  file mkdir [file dirname $spef]
  extract_parasitics -for_timing -ext_model_file $rules
  write_spef $spef
  puts "handoff: wrote $spef with the rules [file tail $rules]"
}

# Write the netlist twice, the second time with its supply connections
proc write_handoff_netlists {base} {
  file mkdir [file dirname $base]
  write_verilog $base.v
  write_verilog -include_pwr_gnd ${base}_pg.v
  puts "handoff: wrote $base.v and ${base}_pg.v"
}

# Write each mode's constraints as the timer holds them
# Budgets that follow the tree come out with their reference pins, so the
# files read no other script.
proc write_handoff_constraints {base} {
  file mkdir [file dirname $base]
  foreach mode $::env(MODES) {
    write_sdc -mode $mode ${base}_$mode.sdc
    puts "handoff: wrote ${base}_$mode.sdc"
  }
}
