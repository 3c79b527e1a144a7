# Partition tree and slack reports

# Print the latency and skew at the registers and the macros' clock arrival
# for each scene, and keep the full reports beside the stage's database
proc report_tree {dir} {
  file mkdir $dir
  set macro_pins [macro_clock_pins]
  set handle [open $dir/tree.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable latency {report_clock_latency -scenes $name}
    with_output_to_variable skew {report_clock_skew -scenes $name}
    puts $handle "Scene $name\n$latency\n$skew"
    regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $latency -> early late spread
    set arrivals {}
    foreach pin $macro_pins {
      with_output_to_variable text {report_arrival -scene $name $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} {
        lappend arrivals $pin_early $pin_late
      }
      puts $handle "[get_full_name $pin] $text"
    }
    set macro_range "none"
    if {[llength $arrivals] > 0} {
      set macro_range [format "%.2f to %.2f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    puts [format "tree: %s latency %s to %s ns, spread %s ns with derates, macros %s" \
      $name $early $late $spread $macro_range]
  }
  close $handle
}

# Print the worst and total setup and hold slack of each scene, and write the
# worst hold paths of each scene beside the stage's database
proc report_hold_setup {dir} {
  file mkdir $dir
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line "timing: $name"
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      append line [format " %s %.3f ns, total %.3f ns;" $check $worst $total]
    }
    puts [string trimright $line ";"]
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      > $dir/hold_paths_$name.rpt
  }
}
