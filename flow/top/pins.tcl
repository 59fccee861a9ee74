source [file dirname [info script]]/../common/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_north [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# every group keeps its bus order inside its own span over the spine
foreach {edge groups} [list top $north_pin_groups bottom $south_pin_groups] {
  foreach group $groups {
    set names [lsort -dictionary [lmap port [get_ports [set pins_$group]] {get_property $port name}]]
    lassign [set span_$group] low high
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    set_io_pin_constraint -group -order -pin_names $names
  }
}

# clock at the north edge centre, where the trunk starts down the spine
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $die_centre $die_north] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
