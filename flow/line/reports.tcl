proc slack_summary {kind scene} {
  set ends [find_timing_paths -path_delay $kind -scene $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack]}]
  }
  set worst [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1 -sort_by_slack]
  set worst_slack [expr {[llength $worst] ? [sta::format_time [[lindex $worst 0] slack] 3] : "none"}]
  return [format "WNS %s ns, TNS %.3f ns, %d ends" $worst_slack [sta::format_time $total 3] [llength $ends]]
}

# Setup is reported at the slow corner and hold at every scene, the worst paths in files.
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [lindex $scenes 0]
  report_checks -path_delay max -scene $slow -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -scene $slow -path_group $name -group_path_count 1]
    if {[llength $ends]} {
      puts "$stage: $name worst setup slack [sta::format_time [[lindex $ends 0] slack] 3] ns at $slow"
    }
  }
  foreach scene $scenes {
    if {[string match *slow* $scene]} {
      puts "$stage: setup at $scene: [slack_summary max $scene]"
    }
  }
  foreach scene $scenes {
    puts "$stage: hold at $scene: [slack_summary min $scene]"
  }
  report_design_area
}
