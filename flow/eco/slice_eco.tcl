# Timing ECO on the routed ECO slice. As the frozen stage 5_3_eco, but with
# high effort and a setup margin of 30 ps, for the same path as the ECO's
# placement repair.
source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/cts.tcl
source $flow_dir/common/route_checks.tcl
open_stage_by_corner 5_2_route

set extraction_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $extraction_rules

# Timing sees extracted wires only once they are read back as SPEF.
proc time_extracted {name} {
  global extraction_rules stage_dir
  extract_parasitics -ext_model_file $extraction_rules
  set spef $stage_dir/5_3_eco_$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  report_slacks $stage_dir/reports/5_3_eco_${name}_slack.txt
}
time_extracted before

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set violations_file $stage_dir/reports/5_3_eco_drc.rpt
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $violations_file]
set eco_setup_margin 30
set_opt_config -effort high
with_scan_enable_free {
  repair_routed_design $extraction_rules $eco_setup_margin $hold_margin 3 $route_args $repair_slew_margin $repair_cap_margin
}

# markers the partial routes left, mended in place, then a full rule check
set left [mend_route_markers]
puts "route: $left markers left after mending"
detailed_route -check_only -output_drc $violations_file
save_stage 5_3_eco

time_extracted after
report_utilization $stage_dir/reports/5_3_eco_utilization.txt

# Stops on a rule violation, an open or an unrouted net.
report_route_faults $violations_file 5_3_eco
