# Hold in scan shift, where each flop's scan input takes its neighbour's
# output; function-mode timing leaves those paths out.
source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/cts.tcl
open_stage_by_corner 4_1_cts $::env(SHIFT_SDC_FILE)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
puts [format "shift: hold before repair %.1f ps fast" [worst_slack -min -corner fast]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_slacks $stage_dir/reports/4_2_shift_slack.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $stage_dir/reports/4_2_shift_hold_paths.txt

save_stage 4_2_shift
