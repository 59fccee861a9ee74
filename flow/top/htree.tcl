# The top's clock: an H-tree from the clock pin to the four slice clock
# pins, with the spine's own tree hung on a tap of the same depth at its
# root. Sourced by the top's clock tree stage once the design is loaded.

set htree_root_cell BUFx16f_ASAP7_75t_SL
set htree_branch_cell BUFx12f_ASAP7_75t_SL
set htree_trunk_layer M7
set htree_branch_layers M6-M7
set htree_balance_cell BUFx4_ASAP7_75t_SL
set htree_balance_step 15.0

proc htree_place {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc htree_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  htree_place $inst $x $y
  return $inst
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Objects by query: the clock port and net, the slices and their clock pins
set block [ord::get_db_block]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set slice_pins {}
foreach inst [macros_of $slice_master] {
  set iterm [$inst findITerm $clock_port]
  if {[$iterm getNet] ne $clock_net} {
    error "[$inst getName]/$clock_port is not on $clock_port"
  }
  lappend slice_pins [list $iterm {*}[iterm_xy $iterm]]
}
if {[llength $slice_pins] != 4} {
  error "expected four slices, found [llength $slice_pins]"
}

# Slice pins in a north pair and a south pair, each pair at one height
set slice_pins [lsort -real -index 2 $slice_pins]
set south_pair [lrange $slice_pins 0 1]
set north_pair [lrange $slice_pins 2 3]
set south_y [expr {([lindex $south_pair 0 2] + [lindex $south_pair 1 2]) / 2}]
set north_y [expr {([lindex $north_pair 0 2] + [lindex $north_pair 1 2]) / 2}]
set root_y [expr {($south_y + $north_y) / 2}]
foreach pair [list $south_pair $north_pair] {
  lassign $pair west east
  if {abs([lindex $west 2] - [lindex $east 2]) > 0.5} {
    error "slice clock pins of a pair are [expr {abs([lindex $west 2] - [lindex $east 2])}] um apart in height"
  }
  if {abs(($trunk_x - [lindex $west 1]) - ([lindex $east 1] - $trunk_x)) > 0.5 && abs(($trunk_x - [lindex $east 1]) - ([lindex $west 1] - $trunk_x)) > 0.5} {
    error "slice clock pins of a pair are not symmetric about the trunk at $trunk_x um"
  }
}
puts [format "htree: trunk at x %.3f um, root at y %.3f, branches to y %.3f and %.3f" $trunk_x $root_y $north_y $south_y]

# Sinks that stay with the spine: everything on the clock net but the slices
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $slice_master} {
    lappend spine_sinks $iterm
  }
}

# Root: the trunk from the pin ends on the root buffer, which drives the
# two branch buffers and the spine's tap, all of one cell.
foreach item $slice_pins {
  [lindex $item 0] disconnect
}
foreach iterm $spine_sinks {
  $iterm disconnect
}
set branch_net [odb::dbNet_create $block htree_branch]
set root [htree_buffer htree_root $htree_root_cell $trunk_x $root_y $clock_net $branch_net]

set north_net [odb::dbNet_create $block htree_north]
set south_net [odb::dbNet_create $block htree_south]
set tap_net [odb::dbNet_create $block htree_spine]
set north [htree_buffer htree_north_buffer $htree_branch_cell $trunk_x $north_y $branch_net $north_net]
set south [htree_buffer htree_south_buffer $htree_branch_cell $trunk_x $south_y $branch_net $south_net]
set tap [htree_buffer htree_spine_buffer $htree_branch_cell $trunk_x [expr {$root_y - 2.0}] $branch_net $tap_net]
foreach item $north_pair {
  [lindex $item 0] connect $north_net
}
foreach item $south_pair {
  [lindex $item 0] connect $south_net
}
foreach iterm $spine_sinks {
  $iterm connect $tap_net
}

# Layers: the trunk and the branches along the spine on M7, the runs to the
# pins on M6 and M7; the two branches are held to one length.
set_net_routing -layers $htree_trunk_layer [list [$clock_net getName] htree_branch]
set_net_routing -layers $htree_branch_layers {htree_north htree_south}
set_net_routing -match_length 1.0 {htree_north htree_south}
detailed_placement
puts "htree: [llength $spine_sinks] spine sinks on the tap, four slices on two branches"

# The spine's tree: the tap and every net behind the spine's clock gates
set tree_nets [list htree_spine]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of a pin's rising clock at one corner, between early and late
proc clock_arrival {pin corner} {
  set text [capture_report [list report_arrival -scene $corner -digits 3 $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# The slice's own insertion, from its view: midway between its earliest
# and latest register, at the sharpest clock edge of the table.
proc slice_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.]+)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value($kind)]} {
      error "no ${kind}_clock_tree_path in $lib"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# Every tenth register of the spine is enough for the mean.
proc spine_mean_arrival {corner} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || [incr index] % 10} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Balance: a buffer on the branches (both alike) while the slices are
# early, then buffers on the tap while the spine is early. A branch buffer
# is worth some three tap buffers, so the tap closes the last gap.
set insertion [slice_insertion $slice_lib_slow]
set step 0
set tap_delays 0
set htree_cells [list htree_root htree_north_buffer htree_south_buffer htree_spine_buffer]
while 1 {
  estimate_parasitics -placement
  set slice_arrival [expr {[clock_arrival "[[[lindex $north_pair 0 0] getInst] getName]/$clock_port" slow] + $insertion}]
  set spine_arrival [spine_mean_arrival slow]
  set gap [expr {$slice_arrival - $spine_arrival}]
  puts [format "htree: slices at %.1f ps (pin and %.1f inside), spine registers at %.1f ps on average, gap %.1f" \
    $slice_arrival $insertion $spine_arrival $gap]
  if {abs($gap) < $htree_balance_step || $step >= 24 || ($gap < 0 && $tap_delays)} {
    break
  }
  incr step
  if {$gap > 0} {
    incr tap_delays
    set loads {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set added [insert_buffer -buffer_cell $htree_balance_cell -load_pins $loads -buffer_name htree_spine_delay -net_name htree_spine_delay]
  } else {
    set added [insert_buffer -buffer_cell $htree_balance_cell -load_pins [list htree_north_buffer/A htree_south_buffer/A] \
      -buffer_name htree_branch_delay -net_name htree_branch_delay]
  }
  lappend htree_cells [get_name $added]
  detailed_placement
}

# The H-tree stays as built through the repairs to come.
set_dont_touch $htree_cells
set_dont_touch [list [$clock_net getName] htree_branch htree_north htree_south]
