source [file dirname [info script]]/stage.tcl
open_stage 2_6_scan

if {[file exists $flow_dir/$::env(FLOW_LEVEL)/sparse_regions.tcl]} {
  source $flow_dir/$::env(FLOW_LEVEL)/sparse_regions.tcl
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_placement -timing_driven -density $place_density

if {[info exists sparse_blockages]} {
  foreach blockage $sparse_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_timing_summary $stage_dir/reports/3_1_global_timing.txt

save_stage 3_1_global
