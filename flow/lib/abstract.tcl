# Views of a hardened block

# Write the block's LEF abstract and its timing view of the corner loaded
# A placed block has no signal wires yet, so every signal layer is blocked
# over the whole die first: the top must not route across the partition.
proc write_block_views {lef lib signal_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer $signal_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  file mkdir [file dirname $lef] [file dirname $lib]
  if {$lef ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"
  }
  estimate_parasitics -placement
  write_timing_model -library_name [$block getName]_[get_name [lindex [get_scenes] 0]] $lib
  puts "views: wrote $lib"
}
