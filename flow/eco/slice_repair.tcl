# Placement repair of the ECO slice. As the frozen stage, but with high effort
# and a setup margin of 50 ps: release 1.1's victim choice made the path from
# the set read into the victim tag the slice's worst, and with the frozen
# stage's settings it routed at +3.9 ps against release 1.0's +28.0 ps.
source [file dirname [info script]]/../common/stage.tcl
open_stage 3_1_global

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# slew, load and fanout first, then setup with the clock still ideal
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_opt_config -effort high
repair_timing -setup -setup_margin 50

# A data input meets registers, clock gates, buffers or inverters, never
# logic, so that its load and the timing views do not hang on the logic
# behind it. The rest get a buffer that later repairs keep. The scan ports
# get their buffers when the chains are stitched.
proc port_side_cell {iterm} {
  return [regexp {^(BUF|INV|DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]
}

set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getName] eq $clock_port} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set logic [lmap iterm $sinks {expr {[port_side_cell $iterm] ? [continue] : $iterm}}]
  if {[llength $logic]} {
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    incr buffered
  }
}
puts "ports: $buffered buffered"

report_timing_summary $stage_dir/reports/3_2_repair_timing.txt

save_stage 3_2_repair
