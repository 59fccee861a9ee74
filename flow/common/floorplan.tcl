source [file dirname [info script]]/stage.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# die and core alike, in whole sites and rows
lassign $site_size site_width row_height
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $tracks_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "die $width x $height um"

# the settings' site size must be the library's
set row [lindex [[ord::get_db_block] getRows] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {[[$row getSite] getWidth] != round($site_width * $dbu) || [[$row getSite] getHeight] != round($row_height * $dbu)} {
  error "site $site is not $site_size um"
}

save_stage 2_1_floorplan
