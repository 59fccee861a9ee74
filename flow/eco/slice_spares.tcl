# Spare-cell islands for a later fix in metal alone
source [file dirname [info script]]/../common/stage.tcl
open_stage 2_5_carry

# One row of gates an island, every input on the island's tie cell. No flop:
# one without a clock is an unclocked register, and one on the clock would
# join the tree.
set island_cells {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R MAJx2_ASAP7_75t_R
}
set island_tie TIELOx1_ASAP7_75t_R
set island_columns 6
set island_rows 6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set masters [lmap name [concat [list $island_tie] $island_cells] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  set master
}]
set island_width 0
foreach master $masters {
  incr island_width [$master getWidth]
}

# spans taken in each row, by the row's y
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# The free span of a row nearest to a point, in whole sites, or {} if none
proc free_place {row x} {
  global taken island_width
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  set first [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site) * $site}]
  set last [expr {[$box xMax] - $island_width}]
  for {set step 0} {$step * $site <= [$box dx]} {incr step} {
    foreach start [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$start < [$box xMin] || $start > $last} {
        continue
      }
      if {[span_free $spans $start [expr {$start + $island_width}]]} {
        return $start
      }
    }
  }
  return {}
}

# The row piece nearest to a point with room for an island
proc island_place {x y} {
  global block
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$x < [$box xMin]} {
      set distance [expr {$distance + [$box xMin] - $x}]
    } elseif {$x > [$box xMax]} {
      set distance [expr {$distance + $x - [$box xMax]}]
    }
    if {$distance >= $best_distance} {
      continue
    }
    set start [free_place $row $x]
    if {$start ne {}} {
      set best [list $row $start]
      set best_distance $distance
    }
  }
  return $best
}

# Islands on a grid over the core, each at the nearest row piece with room.
# They are fixed before placement, so the placer flows the logic around them,
# and dont_touch, so repair leaves them alone. A cell is wired before it is
# marked, since a marked cell takes no connection.
set islands 0
set spares 0
for {set row_index 0} {$row_index < $island_rows} {incr row_index} {
  for {set column 0} {$column < $island_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $island_columns)}]
    set y [expr {[$core yMin] + round(($row_index + 0.5) * [$core dy] / $island_rows)}]
    set place [island_place $x $y]
    if {$place eq {}} {
      error "no room for a spare island near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
    }
    lassign $place row start
    set row_y [[$row getBBox] yMin]
    set name [format "spare_%02d" $islands]
    set tie_net [odb::dbNet_create $block "${name}_low"]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master [expr {$index == 0 ? "${name}_tie" : "${name}_$index"}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {$index == 0 && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$index > 0 && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      set start [expr {$start + [$master getWidth]}]
      incr index
    }
    $tie_net setDoNotTouch 1
    dict lappend taken $row_y [list [expr {$start - $island_width}] $start]
    incr spares [llength $island_cells]
    incr islands
    puts [format "spares: %s at %.3f %.3f um" $name [expr {($start - $island_width) / double($dbu)}] [expr {$row_y / double($dbu)}]]
  }
}
global_connect
puts "spares: $islands islands, $spares spare gates and $islands tie cells"

set stream [open $stage_dir/reports/2_5_spares.txt w]
puts $stream "islands $islands"
puts $stream "spare_gates $spares"
puts $stream "tie_cells $islands"
close $stream

save_stage 2_5_grid
