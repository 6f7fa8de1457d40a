# Final timing of the routed slice. The stock report reads the SPEF once, for
# the first corner, so it is read again for each corner here.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/slice_final_timing.txt w]
foreach corner [sta::scenes] {
  puts $report [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/slice_final_timing.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/slice_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/slice_final_timing.txt
