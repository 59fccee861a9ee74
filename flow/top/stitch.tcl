source [file dirname [info script]]/../common/stage.tcl
open_stage 3_3_detail
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/spares.tcl

# four spine chains from the north edge; the slices' chains pass through
set chain_bits {32 33 34 35}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  # spare flops keep their inputs on their tie cells, out of the chains
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![is_spare $inst]} {
    lappend flops $inst
  }
}
stitch_chains [order_chains $flops [llength $chain_bits] top 3.0] $chain_bits top
puts "scan: [remove_loose_ties] tie cells removed"

# Every port of the block meets a buffer or an inverter: sign-off counts a
# register, a clock gate or a slice pin behind a port as logic. This takes
# rst_n, which meets the reset synchronizer alone, and the scan outputs that
# the slices' chains drive straight from their pins.
proc bare_port {bterm} {
  set net [$bterm getNet]
  set side {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend side $iterm
    }
  }
  foreach iterm $side {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  if {[bare_port $bterm]} {
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    lappend buffered [$bterm getName]
  }
}
puts "ports: [llength $buffered] buffered after stitching: [lrange $buffered 0 9]"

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
