# The top's clock: an H-tree from the clock pin to the four slice clock
# pins, with the spine's own tree hung on a tap of the same depth at its
# root. Sourced by the top's clock tree stage once the design is loaded.

set htree_root_cell BUFx16f_ASAP7_75t_SL
set htree_branch_cell BUFx12f_ASAP7_75t_SL
set htree_trunk_layer M7
set htree_branch_layers M6-M7
set htree_balance_cell BUFx4_ASAP7_75t_SL
set htree_balance_step 20.0
set htree_balance_rounds 6
set htree_balance_round_up 0.3
set htree_sample_size 60

source [file dirname [info script]]/block_clock.tcl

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

# Sinks that stay with the spine: the clock gates' inputs, and the free
# registers, which get a tap of their own behind the spine's tap so that
# every spine group can be delayed on its own.
set gate_clocks {}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $slice_master} {
    continue
  }
  if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_clocks $iterm
  } else {
    lappend free_sinks $iterm
  }
}

# Root: the trunk from the pin ends on the root buffer, which drives the
# two branch buffers and the spine's tap, all of one cell.
foreach item $slice_pins {
  [lindex $item 0] disconnect
}
foreach iterm [concat $gate_clocks $free_sinks] {
  $iterm disconnect
}
set branch_net [odb::dbNet_create $block htree_branch]
set root [htree_buffer htree_root $htree_root_cell $trunk_x $root_y $clock_net $branch_net]

set north_net [odb::dbNet_create $block htree_north]
set south_net [odb::dbNet_create $block htree_south]
set tap_net [odb::dbNet_create $block htree_spine]
set free_net [odb::dbNet_create $block htree_free]
set north [htree_buffer htree_north_buffer $htree_branch_cell $trunk_x $north_y $branch_net $north_net]
set south [htree_buffer htree_south_buffer $htree_branch_cell $trunk_x $south_y $branch_net $south_net]
set tap [htree_buffer htree_spine_buffer $htree_branch_cell $trunk_x [expr {$root_y - 2.0}] $branch_net $tap_net]
set free [htree_buffer htree_free_buffer $htree_branch_cell $trunk_x [expr {$root_y - 4.0}] $tap_net $free_net]
foreach item $north_pair {
  [lindex $item 0] connect $north_net
}
foreach item $south_pair {
  [lindex $item 0] connect $south_net
}
foreach iterm $gate_clocks {
  $iterm connect $tap_net
}
foreach iterm $free_sinks {
  $iterm connect $free_net
}

# Layers: the trunk and the branches along the spine on M7, the runs to the
# pins on M6 and M7; the two branches are held to one length.
hold_nets_to_layers $htree_trunk_layer [list [$clock_net getName] htree_branch]
hold_nets_to_layers $htree_branch_layers {htree_north htree_south}
match_net_lengths 1.0 {htree_north htree_south}
detailed_placement
puts "htree: [llength $gate_clocks] clock gates and a free tap of [llength $free_sinks] registers on the spine's tap, four slices on two branches"

# The spine's tree: the tap, the free tap and every net behind a clock gate.
# Each group is known by the pin where its delay goes in.
set tree_nets [list htree_spine htree_free]
set groups [list [list free htree_free_buffer/A htree_free]]
foreach iterm $gate_clocks {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
    lappend groups [list [$gate getName] [$gate getName]/CLK [$gated getName]]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins under a tree net, through the tree's buffers; at most
# a sample of them, evenly drawn, is timed for the group's mean.
proc registers_below {net_name} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![string match "ICG*" $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc sample_of {pins size} {
  set step [expr {max(1, [llength $pins] / $size)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

set samples {}
foreach group $groups {
  lassign $group name entry net
  set pins [registers_below $net]
  if {![llength $pins]} {
    error "no register under $net"
  }
  dict set samples $name [sample_of $pins $htree_sample_size]
}

# Balance: every spine group and the slices are brought to the latest of
# them as first timed, by buffers ahead of each branch buffer (both
# branches alike) or ahead of a group, as many as the gap holds whole
# steps. A step is what one buffer there gave in the round before. A gap
# is rounded up only from 0.7 of a step, so that a group ends at most a
# third of a step late. Nothing is ever taken out.
set insertion [slice_insertion $slice_lib_slow]
set htree_cells [list htree_root htree_north_buffer htree_south_buffer htree_spine_buffer htree_free_buffer]
set htree_delay_nets {}

# Each delay buffer stands beside the cell that it feeds.
proc add_delays {count entry name} {
  global htree_balance_cell htree_cells htree_delay_nets
  set block [ord::get_db_block]
  set load [$block findInst [file dirname $entry]]
  for {set index 0} {$index < $count} {incr index} {
    set added [get_name [insert_buffer -buffer_cell $htree_balance_cell -load_pins [list $entry] -buffer_name $name -net_name $name]]
    [$block findInst $added] setLocation [[$load getBBox] xMin] [[$load getBBox] yMin]
    lappend htree_cells $added
    lappend htree_delay_nets [get_name [get_nets -of_objects [get_pins $added/Y]]]
  }
}

set target -1e9
set entries(branch) {htree_north_buffer/A htree_south_buffer/A}
set step(branch) $htree_balance_step
set added(branch) 0
foreach group $groups {
  lassign $group name entry net
  set entries($name) [list $entry]
  set step($name) $htree_balance_step
  set added($name) 0
}
for {set round 1} {$round <= $htree_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrival(branch) [expr {[clock_arrival "[[[lindex $north_pair 0 0] getInst] getName]/$clock_port" slow] + $insertion}]
  set report {}
  foreach group $groups {
    set name [lindex $group 0]
    set arrival($name) [mean_arrival [dict get $samples $name] slow]
    lappend report [format "%s %.1f" $name $arrival($name)]
  }
  puts [format "htree: slices at %.1f ps (pin and %.1f inside), spine groups: %s" $arrival(branch) $insertion [join $report {, }]]

  foreach key [array names entries] {
    if {$added($key)} {
      set step($key) [expr {max(5.0, ($arrival($key) - $before($key)) / $added($key))}]
    }
    if {$round == 1} {
      set target [expr {max($target, $arrival($key))}]
    }
  }
  set total 0
  foreach key [array names entries] {
    set before($key) $arrival($key)
    set added($key) [expr {max(0, int(floor(($target - $arrival($key)) / $step($key) + $htree_balance_round_up)))}]
    foreach entry $entries($key) {
      add_delays $added($key) $entry [expr {$key eq "branch" ? "htree_branch_delay" : "htree_group_delay"}]
    }
    incr total $added($key)
  }
  if {!$total} {
    break
  }
  puts "htree: $total delay buffers added toward [format %.1f $target] ps"
  detailed_placement
}
if {$round > $htree_balance_rounds} {
  puts "htree: balance stopped after $htree_balance_rounds rounds"
}

# The H-tree and its delays stay as built through the repairs to come.
set_dont_touch $htree_cells
set_dont_touch [concat [list [$clock_net getName] htree_branch htree_north htree_south] $htree_delay_nets]
