# Clock tree helpers shared by both levels

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set hold_margin 10
set setup_margin 5

# The tree builder would put the memories on a tree of their own, clocked
# far ahead of the flops. Their clock pins leave the clock before the tree
# and join the register tree's leaf nearest to them afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc attach_macro_clocks {detached} {
  set ::macro_leaves 0
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[leaf_net $net]} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "no leaf of the register tree found for the macros"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $detached {
    lassign $item iterm net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach leaf $leaves {
      foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal]} {
          continue
        }
        lassign [$sink getAvgXY] found sink_x sink_y
        set span [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$span < $distance} {
          set distance $span
          set best $leaf
        }
      }
    }
    # A pin far from every register gets a leaf buffer of its own, beside
    # the leaf that it would have joined, so that its wire loads no leaf.
    if {$distance > 10 * $dbu} {
      set leaf_buffer [[clock_driver_of $best] getInst]
      set parent [[$leaf_buffer findITerm A] getNet]
      set name "clkbuf_macro_[incr ::macro_leaves]"
      set buffer [odb::dbInst_create [ord::get_db_block] [$leaf_buffer getMaster] $name]
      [$buffer findITerm A] connect $parent
      set best [odb::dbNet_create [ord::get_db_block] "clknet_macro_$::macro_leaves"]
      [$buffer findITerm Y] connect $best
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$distance / double($dbu)}]]
  }
}

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# A leaf drives register clock pins and no other tree cell.
proc leaf_net {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# Behind the tree: the constraints again with the tree's mean arrival, then
# limits, setup and hold with a margin at both corners, and legal places.
proc repair_behind_tree {} {
  global min_routing_layer max_routing_layer min_clock_layer repair_slew_margin repair_cap_margin setup_margin hold_margin
  read_clocked_constraints $::env(SDC_FILE)
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
}
