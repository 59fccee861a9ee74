source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/route_checks.tcl
open_stage_by_corner 5_1_groute

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set violations_file $stage_dir/reports/5_2_route_drc.rpt
detailed_route -output_drc $violations_file -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# markers the route left, mended in place
set left [mend_route_markers]
puts "route: $left markers left after mending"
detailed_route -check_only -output_drc $violations_file
save_stage 5_2_route

# Stops on a rule violation, an open or an unrouted net.
report_route_faults $violations_file 5_2_route
