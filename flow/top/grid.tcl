source [file dirname [info script]]/../common/stage.tcl
open_stage 2_4_taps

# The platform gives M8 and M9 no resistance, which the grid's own checks need.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and M5/M6 straps in the spine and strips, M7 to M9 over all
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# M9 runs in bands under the bump columns of each rail, three straps a band
lassign $bump_origin_vdd vdd_x vdd_y
lassign $bump_origin_vss vss_x vss_y
foreach shift $m9_band_offsets {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
    -spacing [expr {$vss_x - $vdd_x - $m9_width}] -offset [expr {$vdd_x + $shift - $m9_width / 2}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Bump sites: flow/top/bumps.csv gives each bump's place and rail. No pad
# is drawn, since the kit has no pad layer and its deck allows M9 no wider
# than 2 um (16 um pads on M9 broke M9.W.5 at sign-off): each bump lands on
# its rail's three M9 straps, and the points of those straps under the site
# feed the IR analysis (flow/top/bumps.toml).
set stream [open $bump_file]
set sites 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "net,*" $line]} {
    continue
  }
  incr sites
}
close $stream
puts "grid: $sites bump sites on the M9 straps, no pads drawn"

# spare islands on a grid over the spine, from the south edge to the north,
# clear of the slices' halo
source $flow_dir/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_edge {}
set east_edge {}
foreach inst [macros_of $slice_master] {
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
}
set spine_x0 [expr {[tcl::mathfunc::max {*}$west_edge] / double($dbu) + $slice_halo}]
set spine_x1 [expr {[tcl::mathfunc::min {*}$east_edge] / double($dbu) - $slice_halo}]
place_spare_islands [list [list $spine_x0 [expr {[$die yMin] / double($dbu)}] $spine_x1 [expr {[$die yMax] / double($dbu)}] \
  $spare_columns $spare_rows]] $stage_dir/reports/2_5_spares.txt

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_grid
