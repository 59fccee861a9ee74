# Every failing setup endpoint of a placed stage, with its startpoint and slack
source [file dirname [info script]]/stage.tcl
set stage 3_3_detail
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
open_stage $stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report [open $stage_dir/reports/${stage}_endpoints.txt w]
puts $report "# stage $stage, setup at the slow corner, one line a failing endpoint: slack_ps startpoint endpoint"
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%.2f %s %s" [get_property $path slack] $start $end]
  incr failing
}
close $report
puts "endpoints: $failing failing at $stage"
