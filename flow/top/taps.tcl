source [file dirname [info script]]/../common/stage.tcl
open_stage 2_3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine between the west and east slices, strips beyond the slice rows
set west_edge {}
set east_edge {}
set south_edge {}
set north_edge {}
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin]} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
  lappend south_edge [$box yMin]
  lappend north_edge [$box yMax]
}
set spine_x0 [tcl::mathfunc::max {*}$west_edge]
set spine_x1 [tcl::mathfunc::min {*}$east_edge]
set strip_south [tcl::mathfunc::min {*}$south_edge]
set strip_north [tcl::mathfunc::max {*}$north_edge]

# Keep-out: rows beside the slices are cut back to the spine, so that spine
# cells can stand only in the spine and in the edge strips. The rows also
# stop a halo short of the slices' pin edges, where a cell pin beside the
# slice obstruction leaves its wires no room.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($slice_halo * $dbu)}]
set first_site [expr {($spine_x0 + $halo + $site_width - 1) / $site_width}]
set spine_sites [expr {($spine_x1 - $halo) / $site_width - $first_site}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_south || [$box yMin] >= $strip_north} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$first_site * $site_width}] $y $orient HORIZONTAL $spine_sites $site_width
  incr cut
}
puts "keep-out: $cut rows cut back to the spine, [expr {$first_site * $site_width / double($dbu)}] to [expr {($first_site + $spine_sites) * $site_width / double($dbu)}] um"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

save_stage 2_4_taps
