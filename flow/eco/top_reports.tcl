# Final reports of the released top on the ECO slice's views
source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/corners.tcl
open_stage_by_corner 6_final
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final_$corner.spef
}

report_clock_tree $stage_dir/reports/6_final_tree.txt
report_slacks $stage_dir/reports/6_final_slack.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/reports/6_final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/reports/6_final_hold_paths.txt
with_scan_enable_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/6_final_electrical.txt
}
report_utilization $stage_dir/reports/6_final_utilization.txt
