# The grid stops its straps short of the signal pins on the die edge, but
# too little for the spacing of wide metal (0.072 um on M6 next to a
# 0.288 um strap). Straps that end short of an edge are cut back to leave
# the given clearance from it, where a signal pin of the layer is near. A
# strap with a via in that part keeps its end.
proc cut_back_straps {layer_name clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set limit_east [expr {[$die xMax] - round($clearance * $dbu)}]
  set limit_west [expr {[$die xMin] + round($clearance * $dbu)}]
  set limit_north [expr {[$die yMax] - round($clearance * $dbu)}]
  set limit_south [expr {[$die yMin] + round($clearance * $dbu)}]
  set cut 0
  set pins 0
  set kept 0

  # only strap ends beside a signal pin of the same layer
  set reach [expr {round(2 * $clearance * $dbu)}]
  set signal_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend signal_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      set vias {}
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set new [clear_of_edges [list $x0 $y0 $x1 $y1] $die $limit_west $limit_south $limit_east $limit_north]
        if {$new eq [list $x0 $y0 $x1 $y1] || ![near_signal_pin [list $x0 $y0 $x1 $y1] $signal_pins $reach]} {
          continue
        }
        lassign $new nx0 ny0 nx1 ny1
        set held 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          set inside [expr {$vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1}]
          set removed [expr {($nx1 < $x1 && $vx1 > $nx1) || ($nx0 > $x0 && $vx0 < $nx0) || ($ny1 < $y1 && $vy1 > $ny1) || ($ny0 > $y0 && $vy0 < $ny0)}]
          if {$inside && $removed} {
            set held 1
          }
        }
        if {$held} {
          puts "grid: a [$net getName] strap at ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) keeps its end, where a via stands"
          incr kept
          continue
        }
        set type [$box getWireShapeType]
        set direction [$box getDirection]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $nx0 $ny0 $nx1 $ny1 $type $direction
        incr cut
      }
    }

    # The block's supply pins lie on the straps and are cut back alike.
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set shapes {}
        set changed 0
        foreach box [$pin getBoxes] {
          set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set new $old
          if {[$box getTechLayer] eq $layer && [near_signal_pin $old $signal_pins $reach]} {
            set new [clear_of_edges $old $die $limit_west $limit_south $limit_east $limit_north]
          }
          if {$new ne $old} {
            incr changed
          }
          lappend shapes [list [$box getTechLayer] $new]
        }
        if {!$changed} {
          continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          lassign $shape box_layer box
          odb::dbBox_create $pin $box_layer {*}$box
        }
        $pin setPlacementStatus $status
        incr pins $changed
      }
    }
  }
  puts "grid: $cut $layer_name straps and $pins supply pins cut back to $clearance um from the die edge"
  return $cut
}

# A box that ends short of an edge, but within the clearance, ends at the clearance.
proc clear_of_edges {box die west south east north} {
  lassign $box x0 y0 x1 y1
  if {$x1 > $east && $x1 < [$die xMax]} {
    set x1 $east
  }
  if {$x0 < $west && $x0 > [$die xMin]} {
    set x0 $west
  }
  if {$y1 > $north && $y1 < [$die yMax]} {
    set y1 $north
  }
  if {$y0 < $south && $y0 > [$die yMin]} {
    set y0 $south
  }
  return [list $x0 $y0 $x1 $y1]
}

proc near_signal_pin {box pins reach} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$px1 > $x0 - $reach && $px0 < $x1 + $reach && $py1 > $y0 - $reach && $py0 < $y1 + $reach} {
      return 1
    }
  }
  return 0
}
