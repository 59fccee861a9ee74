source [file dirname [info script]]/../common/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_north [expr {[$die yMax] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spine_west [expr {[$die xMin] / double($dbu) + $slice_sites * [lindex $site_size 0]}]

# Each group keeps its bus order inside its own span over the spine, pins
# placed one by one at fixed positions.
foreach {edge groups} [list top $north_pin_groups bottom $south_pin_groups] {
  foreach group $groups {
    set names [lsort -dictionary [lmap port [get_ports [set pins_$group]] {get_property $port name}]]
    lassign [set span_$group] low high
    place_pin_group $names $edge $pin_layers [expr {$spine_west + $low}] [expr {$spine_west + $high}]
  }
}

# clock at the north edge centre, where the trunk starts down the spine
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $die_centre $die_north] -force_to_die_boundary

save_stage 2_2_pins
