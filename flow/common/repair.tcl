source [file dirname [info script]]/stage.tcl
open_stage 3_1_global

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Every data port meets one buffer and no logic, so that the load at a
# port and its timing view do not hang on the logic behind it. The scan
# ports get theirs when the chains are stitched.
proc lone_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getName] eq $clock_port} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[$bterm getIoType] eq "INPUT"} {
    set alone [expr {[llength $sinks] == 1 && [lone_buffer [lindex $sinks 0]]}]
  } else {
    set alone [expr {[llength $drivers] == 1 && ![llength $sinks] && [lone_buffer [lindex $drivers 0]]}]
  }
  if {!$alone && [llength $sinks] + [llength $drivers] > 0} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr buffered
  }
}
puts "ports: $buffered buffered"

# slew, load and fanout first, then setup with the clock still ideal
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
report_timing_summary $stage_dir/reports/3_2_repair_timing.txt

save_stage 3_2_repair
