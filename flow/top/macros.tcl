source [file dirname [info script]]/../common/stage.tcl
open_stage 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $site_size site_width row_height

# West slices start at the west edge, east slices end at the east edge, and
# both rows of slices leave a strip of rows at their die edge.
set slices [macros_of $slice_master]
if {[llength $slices] != [llength $slice_places]} {
  error "expected [llength $slice_places] $slice_master instances, found [llength $slices]"
}
set slice_width [expr {$slice_sites * $site_width}]
set slice_height [expr {$slice_rows * $row_height}]

# The top's settings repeat the slice outline; the slice's own LEF and the
# die must agree with it.
if {$core_sites != 2 * $slice_sites + $spine_sites || $core_rows != 2 * $slice_rows + 3 * $strip_rows} {
  error "die of $core_sites sites by $core_rows rows does not hold two slices, the spine and three strips"
}
set master [[lindex $slices 0] getMaster]
if {[$master getWidth] != round($slice_width * $dbu) || [$master getHeight] != round($slice_height * $dbu)} {
  error "slice LEF is [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, the top's settings have $slice_width x $slice_height"
}
set strip [expr {$strip_rows * $row_height}]
set x_of(0) [expr {[$die xMin] / double($dbu)}]
set x_of(1) [expr {[$die xMax] / double($dbu) - $slice_width}]
set y_of(1) [expr {[$die yMin] / double($dbu) + $strip}]
set y_of(0) [expr {$y_of(1) + $slice_height + $strip}]

# Slice origins go on a multiple of the M4 and M6 pitches, so that the
# slice's own tracks meet the top's at its pins.
set track_step 0.192
foreach row {0 1} {
  set y_of($row) [expr {floor($y_of($row) / $track_step) * $track_step}]
}

foreach place $slice_places {
  lassign $place name column row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no slice instance $name"
  }
  place_macro -macro_name $name -location [list $x_of($column) $y_of($row)] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "$name $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

save_stage 2_3_macros
