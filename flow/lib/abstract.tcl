# Views of a hardened block

# Write the block's LEF abstract and its timing view of the corner loaded
# A routed block shows its own wires within 30 um of its edge, one gcell of
# the top's grid, and is closed beyond, so that the top's router sees what
# room the gcells on the boundary have in front of the pins. A placed block
# has no signal wires yet, so every signal layer is blocked over the whole die.
proc write_block_views {lef lib signal_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  file mkdir [file dirname $lef] [file dirname $lib]
  if {$lef ne "" && $routed} {
    write_abstract_lef -bloat_factor 10 -edge_detail 30 $lef
    puts "views: wrote $lef from the routed wires"
  } elseif {$lef ne ""} {
    set die [$block getDieArea]
    foreach layer $signal_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef with the signal layers blocked"
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name [$block getName]_[get_name [lindex [get_scenes] 0]] $lib
  puts "views: wrote $lib"
}
