source [file dirname [info script]]/../common/stage.tcl
open_stage 3_3_detail
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/spares.tcl

# eight chains from the east edge, 3 um strips
set chain_bits {0 1 2 3 4 5 6 7}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  # spare flops keep their inputs on their tie cells, out of the chains
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![is_spare $inst]} {
    lappend flops $inst
  }
}
stitch_chains [order_chains $flops [llength $chain_bits] $pin_edge 3.0] $chain_bits $pin_edge
puts "scan: [remove_loose_ties] tie cells removed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_placement
estimate_parasitics -placement
with_scan_enable_free {repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin}
repair_timing -setup
detailed_placement
check_placement

set chains [trace_chains $chain_bits]
report_chains $chains
write_chains $stage_dir/reports/3_4_stitch_chains.json $chains flow/common/scan_stitch.tcl
if {[report_scan_enable $scan_enable_port] > 128} {
  error "scan enable is not buffered"
}

estimate_parasitics -placement
report_timing_summary $stage_dir/reports/3_4_stitch_timing.txt
save_stage 3_4_stitch
