# Layout steps that the router runs by commands of its own
#
# The layout scripts under flow/ keep to OpenROAD's commands. The few steps
# below have no OpenROAD command of the same kind, so the scripts call these
# procedures, and only this file names the router's own commands and options.
# tools.mk passes its path to every router session as ROUTER_STEPS.

# Repair setup, hold and the electrical limits on the routed database,
# routing the touched nets again and taking back a round that loses
# setup_margin, hold_margin: slack to aim for in ns; hold_margin "none" makes
# no hold repair. extract_args: options of extract_parasitics. design_args:
# options of repair_design, empty for its defaults. route_args: options of
# detailed_route.
proc repair_routed {setup_margin hold_margin extract_args design_args route_args} {
  set command [list repair_routed_timing -setup_margin $setup_margin]
  if {$hold_margin eq "none"} {
    lappend command -skip_hold
  } else {
    lappend command -hold_margin $hold_margin
  }
  lappend command -extract_args $extract_args
  if {[llength $design_args] > 0} {
    lappend command -design_args $design_args
  }
  lappend command -route_args $route_args
  {*}$command
}

# Mend what detailed routing left; returns the markers that remain
proc mend_route {} {
  return [finish_route]
}

# Count opens and other wiring faults of the routed signal nets
proc count_wiring_faults {} {
  return [check_wiring]
}

# Global-route the placement to judge its routing room, writing the
# congestion report and going on when it overflows
proc judge_routability {report} {
  check_routability -allow_congestion -report_file $report
}

# Build the clock trees of buffers alone
# With the router's default cell choice each clock gate of the top got an
# inverter pair below it, and the top's flat skew with derates after routing
# was 0.64 ns; with buffers alone it was 0.47 ns on the same placement.
# args: options of clock_tree_synthesis.
proc build_clock_tree_of_buffers {args} {
  clock_tree_synthesis {*}$args -no_inverters
}

# Even out a routed clock tree, routing and extracting each round again
# Rounds are judged by skew alone, and the timing repair that follows mends
# the data paths. Judged by the failing slack as well, the rounds were all
# taken back on a top layout that routed with -0.19 ns of setup.
# max_skew: skew to aim at in ns. rounds: most rounds. extract_args: options
# of extract_parasitics. route_args: options of detailed_route.
proc even_routed_clock_tree {max_skew rounds extract_args route_args} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds \
    -extract_args $extract_args -route_args $route_args
}
