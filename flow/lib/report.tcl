# Stage reports

# Print area, utilization and the worst setup slack of each scene, and write
# the worst paths of each scene beside the stage's database
proc report_stage {dir} {
  file mkdir $dir
  report_design_area
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set slack [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    puts [format "timing: %s worst setup slack %.3f ns, total %.3f ns" $name $slack $tns]
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} > $dir/paths_$name.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 200 -format end > $dir/ends_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  puts "scan: scan_en drives [llength [$enable getITerms]] pins directly"
}
