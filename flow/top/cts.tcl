source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/common/cts.tcl
read_libraries_by_corner
read_db $stage_dir/3_4_stitch.odb
source $rc_script
set_dont_use $dont_use
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set slice_lib_slow $::env(EXTRA_LIBS_SLOW)
source $flow_dir/top/htree.tcl
report_clock_tree $stage_dir/reports/4_1_cts_tree_before_repair.txt

repair_behind_tree

# Over the slices the top routes on M7 alone.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# A blockage over a supply wire counts as a short, so each strip below is
# cut around the wires of its layer.
proc box_minus {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set left {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
      lappend left $box
      continue
    }
    if {$cx0 > $x0} { lappend left [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend left [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend left [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend left [list $mx0 $cy1 $mx1 $y1] }
  }
  return $left
}

proc block_strip {layer_name strip} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pieces [list $strip]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set pieces [box_minus $pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
  }
}

# At each slice's pin edge, M7 stays off a strip over the slice. A via
# dropped onto an edge pin from above leaves its net on the one M7 track
# over the pins, which every such net then shares; the pins are reached on
# their own layers instead. M2 keeps a strip outside the edge clear, where
# a via beside a pin otherwise stands too close to the slice.
set keep_out [expr {round($slice_pin_keepout * $dbu)}]
set clearance [expr {round($slice_edge_clearance * $dbu)}]
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  set clock_box [[$inst findITerm $clock_port] getBBox]
  if {abs([$clock_box xMax] - [$box xMax]) < abs([$clock_box xMin] - [$box xMin])} {
    block_strip M7 [list [expr {[$box xMax] - $keep_out}] [$box yMin] [$box xMax] [$box yMax]]
    block_strip M2 [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } else {
    block_strip M7 [list [$box xMin] [$box yMin] [expr {[$box xMin] + $keep_out}] [$box yMax]]
    block_strip M2 [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
}

estimate_parasitics -placement
report_clock_tree $stage_dir/reports/4_1_cts_tree.txt
set slice_names [lmap inst [macros_of $slice_master] {$inst getName}]
set slice_libs [dict create slow $::env(EXTRA_LIBS_SLOW) fast $::env(EXTRA_LIBS_FAST)]
report_block_clock $stage_dir/reports/4_1_cts_block_clock.txt $slice_names $slice_libs
report_slacks $stage_dir/reports/4_1_cts_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/reports/4_1_cts_hold_paths.txt

save_stage 4_1_cts
