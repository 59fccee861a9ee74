# Partial placement blockages where wires crowd: the mouths of the channels
# between directory columns, through which every net of a channel leaves, and
# the pin edges of the register files, whose pins stand three tracks apart.
# They steer the global placer only and are taken out again before
# legalization, since the row-end and tap cells under them are fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set sparse_blockages {}

proc sparse_box {x0 y0 x1 y1 density what} {
  global block dbu sparse_blockages
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  lappend sparse_blockages $blockage
  puts [format "sparse: %s %.3f %.3f %.3f %.3f at %.0f%%" $what [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $density]
}

# channel mouths at the gap between the banks
set boxes [lmap inst [macros_of $directory_master] {$inst getBBox}]
set bank_top [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
set bank_bottom [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
set mouth [expr {round($mouth_reach * $dbu)}]
set lefts [lsort -unique -integer [lmap box $boxes {$box xMin}]]
set rights [lsort -unique -integer [lmap box $boxes {$box xMax}]]
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  sparse_box [expr {$right + $halo}] [expr {$bank_top - $mouth}] [expr {$left - $halo}] \
    [expr {$bank_bottom + $mouth}] $mouth_density "channel mouth"
}

# pin edges of the register files, east after mirroring
set pin_reach [expr {round($register_pin_reach * $dbu)}]
foreach master [list $payload_master $retry_master] {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    sparse_box [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo + $pin_reach}] [expr {[$box yMax] + $halo}] $register_pin_density "pin edge of $master"
  }
}
