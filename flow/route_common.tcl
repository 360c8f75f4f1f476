# The one set of extraction rules serves both corners. Each corner reads the SPEF itself,
# because a single read leaves the fast corner without wire delays.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

# STAGE REPORT
proc write_route_report {stage figures} {
  set path $::env(BUILD)/$stage.rpt
  set file [open $path w]
  puts $file "stage $stage, level $::env(TOP), mode $::env(SDC_MODE), propagated clocks"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-4s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $path
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $path
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $path
}
