source [file dirname [info script]]/../common/stage.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# die and core alike, in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
    break
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {$core_sites * [$site_master getWidth] / double($dbu)}]
set height [expr {$core_rows * [$site_master getHeight] / double($dbu)}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "die $width x $height um"

save_stage 2_1_floorplan
