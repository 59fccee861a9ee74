# The released floorplan with the ECO's netlist
source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/../tools/eco_commands.tcl

read_libraries
read_db $::env(START_DB)
read_constraints

proc count_cells {} {
  set counts [dict create macros 0 taps 0 cells 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getName] eq $::tap_master} {
      dict incr counts taps
    } else {
      dict incr counts cells
    }
  }
  return $counts
}

set before [count_cells]
set changed [take_netlist $::env(NETLIST) $top]
global_connect
set after [count_cells]
puts "netlist: $changed nets changed, cells [dict get $before cells] before and [dict get $after cells] after"
puts "netlist: macros [dict get $before macros] and [dict get $after macros], taps [dict get $before taps] and [dict get $after taps]"
foreach kind {macros taps} {
  if {[dict get $before $kind] != [dict get $after $kind]} {
    error "the new netlist changed the count of $kind"
  }
}

# Every standard cell, kept or new, is unplaced, so that placement starts
# from scratch as it did for release 1.0.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    $inst setPlacementStatus NONE
  }
}

save_stage 2_5_carry
