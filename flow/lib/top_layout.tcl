# Top layout helpers

# Round a length in microns to the nearest multiple of a grid
proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Hand back the partition pin that a top port's net reaches, or NULL
proc partition_iterm {bterm pipe_inst} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $pipe_inst} {
      return $iterm
    }
  }
  return NULL
}

# Hand back the layer and the centre of a placed instance pin
proc iterm_shape {iterm} {
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  return [list $layer \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Hand back the port buffer between a port and the pin it feeds or reads
# buffer_ports leaves the port on a net whose only other pin is the buffer's.
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Hand back the half perimeter in microns of the box around a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
