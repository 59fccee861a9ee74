source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/route_checks.tcl
source $flow_dir/common/scan_stitch.tcl
open_stage_by_corner 5_3_eco

# fillers in every gap; they carry only the rails
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
report_route_faults $stage_dir/reports/5_3_eco_drc.rpt 6_final

# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $stage_dir/6_final.v
write_sdc $stage_dir/6_final.sdc

# The platform has one set of extraction rules, so every corner's file
# holds the same parasitics.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/6_final_$corner.spef
}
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

# chains as routed, for the scan shift simulation
set chains [trace_chains [scan_bits]]
report_chains $chains
write_chains $stage_dir/scan_chains.json $chains flow/common/scan_stitch.tcl
