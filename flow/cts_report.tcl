source flow/common.tcl

# One corner a session, so that no figure mixes the slow and fast views.
read_db $build/4_1_cts.odb
read_liberty_files
set ::clock_tree_built 1
read_constraints
source $::env(SETRC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set path $build/4_cts_$::env(CORNER).rpt
set file [open $path w]
puts $file "stage 4_cts, level $::env(TOP), mode $::env(SDC_MODE), corner $::env(CORNER), propagated clocks, placement parasitics"
puts $file [format "setup WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file
if {$::env(CORNER) eq "SS"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $path
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $path
report_clock_skew -setup -digits 1 >> $path
report_clock_skew -hold -digits 1 >> $path
