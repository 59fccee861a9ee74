source [file dirname [info script]]/../common/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Each group keeps its bus order inside its own span of the east edge. Pins
# are placed one by one, so that the top can plan against fixed positions.
foreach group [concat $host_pin_groups $memory_pin_groups] {
  set names [lsort -dictionary [lmap port [get_ports [set pins_$group]] {get_property $port name}]]
  place_pin_group $names $pin_edge $pin_layers {*}[set span_$group]
}

# clock pin where the top's clock branch ends
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $die_east $clock_pin_y] -force_to_die_boundary

save_stage 2_2_pins
