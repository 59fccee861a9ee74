source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/cts.tcl
source $flow_dir/common/strap_clearance.tcl
source $flow_dir/common/route_checks.tcl
open_stage_by_corner 4_2_shift
cut_back_straps $max_routing_layer 0.25

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# Over the macros only the top layer runs across, where the straps are
# already taken out of its capacity.
set_global_routing_layer_adjustment $max_routing_layer 0.0

set congestion $stage_dir/reports/5_1_groute_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

# Repair on the routes. Only the nets that the repair touched are routed
# again, so the route of the rest stays as it was.
estimate_parasitics -global_routing
global_route -start_incremental
with_scan_enable_free {repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion

# A few edges one track over are left to the detailed router. At the slice
# they sit on the gcell column that holds a whole supply strap pair and its
# via stacks, and the first detailed route cleared such an edge. Anything
# more ends the stage.
lassign [count_overflow_tracks $congestion] overflow worst
puts "overflow: $overflow gcell edges, worst $worst tracks over, in $congestion"
set routable [expr {$overflow <= $overflow_edge_limit && $worst <= 1}]
if {!$routable} {
  save_stage 5_1_groute_failed
}
require {$routable} "global route overflows on $overflow gcell edges, worst $worst tracks over"

estimate_parasitics -global_routing
report_clock_tree $stage_dir/reports/5_1_groute_tree.txt
report_slacks $stage_dir/reports/5_1_groute_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/5_1_groute_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/5_1_groute_hold_paths.txt
report_utilization $stage_dir/reports/5_1_groute_utilization.txt

save_stage 5_1_groute
