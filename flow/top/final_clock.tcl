source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/corners.tcl
source $flow_dir/top/block_clock.tcl
open_stage_by_corner 6_final

# clock across the block on the extracted parasitics of each corner
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final_$corner.spef
}
set slice_names [lmap inst [macros_of $slice_master] {$inst getName}]
set slice_libs [dict create slow $::env(EXTRA_LIBS_SLOW) fast $::env(EXTRA_LIBS_FAST)]
report_block_clock $stage_dir/reports/6_final_block_clock.txt $slice_names $slice_libs
report_slacks $stage_dir/reports/6_final_clock_slack.txt

# Hold across the slices' edges at the fast corner, into the slices and
# out of them. The view's arcs hold the slice's own tree, derates in, and
# the top's derates apply to the branches and the spine's tree.
proc worst_hold {direction pins} {
  set ends [find_timing_paths -path_delay min -corner fast $direction $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no hold path $direction the slices"
  }
  return [get_property [lindex $ends 0] slack]
}
set slice_cells [get_cells $slice_names]
set slice_inputs [get_pins -of_objects $slice_cells -filter "direction == input && name != $clock_port"]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
puts [format "hold_into_slices_ps %.1f fast" [worst_hold -to $slice_inputs]]
puts [format "hold_out_of_slices_ps %.1f fast" [worst_hold -through $slice_outputs]]
