# Layout pictures

# Draw a DEF to a PNG with its cells, macros, pins and supply straps
proc save_layout_picture {lefs def png width} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  gui::set_display_controls "Instances/StdCells" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -width $width $png
  puts "picture: wrote $png"
}
