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
