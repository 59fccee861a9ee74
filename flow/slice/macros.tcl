source [file dirname [info script]]/../common/stage.tcl
open_stage 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# x on the site grid; y values in the settings sit on M4 tracks already
proc on_sites {x} {
  global site_width
  return [expr {round($x / $site_width) * $site_width}]
}

# directory: bank and column follow from the generate indexes of each instance
set directory [macros_of $directory_master]
if {[llength $directory] != 2 * $directory_columns} {
  error "expected [expr {2 * $directory_columns}] $directory_master instances, found [llength $directory]"
}
set width [expr {[[[lindex $directory 0] getMaster] getWidth] / double($dbu)}]
set column_pitch [expr {$width + 2 * $macro_halo + $directory_channel}]
foreach inst $directory {
  if {![regexp $directory_index_pattern [string map {\\ {}} [$inst getName]] -> bank column]} {
    error "cannot read bank and column from [$inst getName]"
  }
  set x [on_sites [expr {$directory_x0 + $column * $column_pitch}]]
  set y [lindex $directory_bank_y $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $directory_orient
}

# register files at the north and south ends of the logic region
foreach kind {payload retry} {
  set found [macros_of [set ${kind}_master]]
  if {[llength $found] != 1} {
    error "expected one [set ${kind}_master] instance, found [llength $found]"
  }
  lassign [set ${kind}_location] x y
  place_macro -macro_name [[lindex $found 0] getName] -location [list [on_sites $x] $y] -orientation [set ${kind}_orient]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "[$inst getName] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
}

save_stage 2_3_macros
