source [file dirname [info script]]/stage.tcl
open_stage 3_1_global

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# slew, load and fanout first, then setup with the clock still ideal
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
report_timing_summary $stage_dir/reports/3_2_repair_timing.txt

save_stage 3_2_repair
