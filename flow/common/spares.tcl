# Spare-cell islands for a later fix in metal alone

# Gates and tie cells are dont_touch so that no repair sizes or removes them.
# The flops stay free, because the tree builder will not connect the clock
# pin of a dont_touch cell; every spare is FIRM, so no placer moves it.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_gates {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R MAJx2_ASAP7_75t_R
}
set spare_flops {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# Is an instance one of the spares?
proc is_spare {inst} {
  global spare_prefix
  return [string match "${spare_prefix}*" [$inst getName]]
}

# Spans taken in each row, by the row's y, from every placed instance
proc spare_taken_spans {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

proc spare_span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# The free start nearest to x in a row, in whole sites, or {} if none
proc spare_free_place {row x width} {
  upvar #0 spare_taken taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  set first [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site) * $site}]
  set last [expr {[$box xMax] - $width}]
  for {set step 0} {$step * $site <= [$box dx]} {incr step} {
    foreach start [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$start < [$box xMin] || $start > $last} {
        continue
      }
      if {[spare_span_free $spans $start [expr {$start + $width}]]} {
        return $start
      }
    }
  }
  return {}
}

# The row piece inside a region nearest to a point with room for an island
proc spare_island_place {x y width region} {
  lassign $region rx0 ry0 rx1 ry1
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ry0 || [$box yMax] > $ry1 || [$box xMax] <= $rx0 || [$box xMin] >= $rx1} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$x < [$box xMin]} {
      set distance [expr {$distance + [$box xMin] - $x}]
    } elseif {$x > [$box xMax]} {
      set distance [expr {$distance + $x - [$box xMax]}]
    }
    if {$distance >= $best_distance} {
      continue
    }
    set start [spare_free_place $row [expr {min(max($x, $rx0), $rx1 - $width)}] $width]
    if {$start ne {} && $start >= $rx0 && $start + $width <= $rx1} {
      set best [list $row $start]
      set best_distance $distance
    }
  }
  return $best
}

# Every input but a clock pin on the tie net
proc spare_connect_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      $iterm connect $net
    }
  }
}

# Islands on a grid over each region {x0 y0 x1 y1 columns rows}, in um, each
# at the nearest row piece inside its region with room. The flops' clock is
# the net on spare_clock_pin (INSTANCE/PIN), or the clock port's.
proc place_spare_islands {regions report} {
  global spare_gates spare_flops spare_tie spare_clock_pin clock_port spare_taken
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set tie [spare_master $spare_tie]
  set gates [lmap name $spare_gates {spare_master $name}]
  set flops [lmap name $spare_flops {spare_master $name}]
  set width [expr {2 * [$tie getWidth]}]
  foreach master [concat $gates $flops] {
    incr width [$master getWidth]
  }

  if {$spare_clock_pin eq ""} {
    set clock_net [[$block findBTerm $clock_port] getNet]
  } else {
    lassign [split $spare_clock_pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # names from the netlist may keep their escapes
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $inst_name} {
          set inst $candidate
          break
        }
      }
    }
    if {$inst eq "NULL"} {
      error "spares: no instance $inst_name for the flops' clock"
    }
    set clock_net [[$inst findITerm $pin_name] getNet]
  }
  if {$clock_net eq "NULL"} {
    error "spares: no clock net at [expr {$spare_clock_pin eq "" ? $clock_port : $spare_clock_pin}]"
  }

  set spare_taken [spare_taken_spans]
  set stream [open $report w]
  puts $stream "# spare cells placed with the floorplan (flow/common/spares.tcl): name master kind"
  set islands 0
  set counts [dict create tie 0 gate 0 flop 0]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 columns rows
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
        set y [expr {round(($y0 + ($row_index + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
        set place [spare_island_place $x $y $width $box]
        if {$place eq {}} {
          error "spares: no room for an island near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
        }
        lassign $place row start
        set row_y [[$row getBBox] yMin]
        set name [format "spare_%02d" $islands]
        set gate_net [odb::dbNet_create $block "${name}_low"]
        set flop_net [odb::dbNet_create $block "${name}_flop_low"]
        set cells {}
        lappend cells [list ${name}_tie $tie tie $gate_net]
        set index 0
        foreach master $gates {
          lappend cells [list ${name}_g[incr index] $master gate $gate_net]
        }
        lappend cells [list ${name}_flop_tie $tie tie $flop_net]
        set index 0
        foreach master $flops {
          lappend cells [list ${name}_f[incr index] $master flop $flop_net]
        }
        set x_at $start
        foreach cell $cells {
          lassign $cell cell_name master kind net
          set inst [odb::dbInst_create $block $master $cell_name]
          $inst setOrient [$row getOrient]
          $inst setLocation $x_at $row_y
          $inst setPlacementStatus FIRM
          if {$kind eq "tie"} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal]} {
                $iterm connect $net
              }
            }
          } else {
            spare_connect_inputs $inst $net
          }
          if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
          } else {
            # A cell is wired before it is marked, since a marked cell takes no connection.
            $inst setDoNotTouch 1
          }
          puts $stream "$cell_name [$master getName] $kind"
          dict incr counts $kind
          set x_at [expr {$x_at + [$master getWidth]}]
        }
        $gate_net setDoNotTouch 1
        $flop_net setDoNotTouch 1
        dict lappend spare_taken $row_y [list $start $x_at]
        incr islands
        puts [format "spares: %s at %.3f %.3f um" $name [expr {$start / double($dbu)}] [expr {$row_y / double($dbu)}]]
      }
    }
  }
  close $stream
  global_connect
  puts "spares: $islands islands, [dict get $counts gate] gates, [dict get $counts flop] flops on [$clock_net getName], [dict get $counts tie] tie cells"
}
