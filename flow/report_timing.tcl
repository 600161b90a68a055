source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
if {[string match 5_* $::env(TIMING_STAGE)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_timing.txt
set channel [open $report w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts $channel [format "%s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" $corner $setup $tns $hold]
}
close $channel

report_checks -path_delay max -scene slow -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 >> $report
puts "timing report: $report"
