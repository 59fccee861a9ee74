source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/cts.tcl
read_libraries_by_corner
read_db $stage_dir/3_4_stitch.odb
source $rc_script
set_dont_use $dont_use
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# one tree from the clock pin through the root gate, memories on its leaves
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 40
attach_macro_clocks $detached
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $stage_dir/reports/4_1_cts_tree_before_repair.txt

repair_behind_tree

estimate_parasitics -placement
report_clock_tree $stage_dir/reports/4_1_cts_tree.txt
report_slacks $stage_dir/reports/4_1_cts_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_hold_paths.txt
report_utilization $stage_dir/reports/4_1_cts_utilization.txt

save_stage 4_1_cts
