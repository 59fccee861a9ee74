source [file dirname [info script]]/stage.tcl
open_stage 3_2_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_placement

# Legalizing a full core costs slack; repair again and place what moved.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $stage_dir/reports/3_3_detail_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/reports/3_3_detail_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/3_3_detail_electrical.txt
report_design_area
report_utilization $stage_dir/reports/3_3_detail_utilization.txt

save_stage 3_3_detail
