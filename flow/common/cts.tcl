# Clock tree helpers shared by both levels

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx8_ASAP7_75t_SL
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

    # Only leaves fed from the pin's own clock net, so that a memory behind
    # a clock gate stays behind it.
    set own [lmap leaf $leaves {expr {[tree_root_of $leaf] eq $net ? $leaf : [continue]}}]
    if {![llength $own]} {
      error "no leaf of the register tree is fed from [$net getName], the clock of [[$iterm getInst] getName]"
    }
    set best ""
    set distance 1e18
    foreach leaf $own {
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
    # Each pin gets a leaf buffer of its own beside it, driven like the leaf
    # that it would have joined. A memory's clock pin weighs as much as some
    # fifty flops, and on a shared leaf it slowed the registers' clock edges.
    set leaf_buffer [[clock_driver_of $best] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name "clkbuf_macro_[incr ::macro_leaves]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::macro_clock_buffer] $name]
    [$buffer findITerm A] connect $parent
    set own_leaf [odb::dbNet_create [ord::get_db_block] "clknet_macro_$::macro_leaves"]
    [$buffer findITerm Y] connect $own_leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $own_leaf
    puts [format "clock: %s/%s on %s beside %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$own_leaf getName] [$best getName] [expr {$distance / double($dbu)}]]
  }
}

# The net at the top of a leaf's chain of tree buffers
proc tree_root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "Y" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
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
  with_scan_enable_free {repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin}
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
}
