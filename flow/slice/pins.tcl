source [file dirname [info script]]/../common/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]

# every group keeps its bus order inside its own span of the east edge
foreach group [concat $host_pin_groups $memory_pin_groups] {
  set names [lsort -dictionary [lmap port [get_ports [set pins_$group]] {get_property $port name}]]
  lassign [set span_$group] low high
  set_io_pin_constraint -pin_names $names -region $pin_edge:$low-$high
  set_io_pin_constraint -group -order -pin_names $names
}

# clock pin where the top's clock branch ends
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $die_east $clock_pin_y] -force_to_die_boundary

place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
