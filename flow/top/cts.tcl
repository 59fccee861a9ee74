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
set slice_lib_slow $::env(EXTRA_LIBS_SLOW)
source $flow_dir/top/htree.tcl
report_clock_tree $stage_dir/reports/4_1_cts_tree_before_repair.txt

repair_behind_tree

# Over the slices the top routes on M7 alone.
set tech [[ord::get_db] getTech]
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

estimate_parasitics -placement
report_clock_tree $stage_dir/reports/4_1_cts_tree.txt
report_slacks $stage_dir/reports/4_1_cts_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_hold_paths.txt

save_stage 4_1_cts
