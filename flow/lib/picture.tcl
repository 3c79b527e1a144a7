# Layout pictures

# Draw a DEF to a PNG with its cells, macros, pins and supply straps
# area: a box in um, {x0 y0 x1 y1}, "strip", or empty for the whole die
# hide: display controls to leave out as well, such as the supply nets
proc save_layout_picture {lefs def png width {area {}} {hide {}}} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  # The display controls are options of the picture itself, since the
  # viewer runs without its window
  set options {}
  foreach {control value} {
    "Instances/*" true "Nets/*" false "Nets/Power" true "Nets/Ground" true
    "Misc/Instances/Names" true
  } {
    lappend options -display_option [list $control $value]
  }
  foreach control $hide {
    lappend options -display_option [list $control false]
  }
  if {$area eq "strip"} {
    set area [strip_area]
  }
  if {$area eq ""} {
    save_image {*}$options -width $width $png
  } else {
    save_image {*}$options -area $area -width $width $png
  }
  puts "picture: wrote $png"
}

# The top's strip: the full width of the die between the two partitions that
# face it, u_pipe1 above and u_pipe2 below, in um
proc strip_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set above [[$block findInst u_pipe1] getBBox]
  set below [[$block findInst u_pipe2] getBBox]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$below yMax] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
}
