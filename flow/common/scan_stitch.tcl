# Scan chains by location, and a trace of the chains as they stand.
# Sourced by the stitch stage and by the final stage of each level.

set scan_flop_pattern {^SDFH}
set scan_buffer_pattern {^(BUF|HB[0-9])}
set scan_inverter_pattern {^(INV|CKINV)}
set scan_tie_pattern {^TIE(LO|HI)}
set scan_port_buffer BUFx2_ASAP7_75t_R
set sync_first_stage_pattern {sync_stage\[0\]}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain through the flops of a band, away from the port edge in the
# half nearer the band's low side and back in the other, each half in
# serpentine strips across the band.
proc order_band {flops axis toward strip} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    if {$axis eq "x"} {
      set along [expr {$toward * $x}]
      set across $y
    } else {
      set along [expr {$toward * $y}]
      set across $x
    }
    lappend keyed [list $along $across $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {-1 1} {
    set strips [dict create]
    foreach item $part {
      dict lappend strips [expr {int(floor([lindex $item 0] / double($strip)))}] $item
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set count 0
    foreach key $keys {
      set members [lsort -integer -index 1 [dict get $strips $key]]
      if {$count % 2} {
        set members [lreverse $members]
      }
      foreach item $members {
        lappend order [lindex $item 2]
      }
      incr count
    }
  }
  return $order
}

# Bands run away from the edge with the scan ports, one band a chain, each
# holding an equal share of the flops.
proc order_chains {flops count edge strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr {round($strip * $dbu)}]
  switch $edge {
    right { set axis x; set toward -1; set across_index 1 }
    left { set axis x; set toward 1; set across_index 1 }
    top { set axis y; set toward -1; set across_index 0 }
    bottom { set axis y; set toward 1; set across_index 0 }
  }
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] $across_index] [plain_name [$inst getName]] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set chains {}
  set total [llength $keyed]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band [lmap item [lrange $keyed $first $last] {lindex $item 2}]
    lappend chains [order_band $band $axis $toward $strip]
  }
  return $chains
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The RTL ties each scan output low through its port buffers. The buffer
# nearest the tie takes the chain's last flop instead; returns the
# inversions on the way to the port.
proc join_scan_output {name net} {
  global scan_buffer_pattern scan_inverter_pattern scan_tie_pattern
  set inversions 0
  set current [port_net $name]
  set sink [[ord::get_db_block] findBTerm $name]
  while 1 {
    set driver [driver_of $current]
    if {$driver eq ""} {
      error "nothing drives $name"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $scan_tie_pattern $master]} {
      $sink disconnect
      $sink connect $net
      break
    }
    if {[regexp $scan_inverter_pattern $master]} {
      incr inversions
    } elseif {![regexp $scan_buffer_pattern $master]} {
      error "$name is driven by [$inst getName] ($master), not by a tie through buffers"
    }
    place_at_port $inst $name
    set sink [$inst findITerm A]
    set current [$sink getNet]
  }
  return $inversions
}

# Puts a cell at a port, inside the core; legalized later.
proc place_at_port {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

proc remove_loose_ties {} {
  global scan_tie_pattern
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $scan_tie_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# The last flop drives the scan output in function too, so it is the one
# of the chain's last few nearest the port, where each load beyond the scan
# output counts as 20 um more of wire. No chain ends on a synchronizer's
# first stage.
proc choose_last {chain port} {
  global sync_first_stage_pattern
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set best ""
  set best_cost 1e18
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set start [expr {max(0, [llength $chain] - 40)}]
  foreach inst [lrange $chain $start end] {
    if {[regexp $sync_first_stage_pattern [plain_name [$inst getName]]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    lassign [inst_centre $inst] x y
    set cost [expr {$loads * 20 * $dbu + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  set index [lsearch -exact $chain $best]
  return [concat [lreplace $chain $index $index] [list $best]]
}

proc stitch_chains {chains bits edge} {
  global scan_port_buffer sync_first_stage_pattern
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $scan_port_buffer]
  foreach chain $chains bit $bits {
    set chain [choose_last $chain "scan_out\[$bit\]"]

    # port buffer at the scan input, placed at the port and legalized later
    set in_net [port_net "scan_in\[$bit\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${bit}_buffer"]
    [$buffer findITerm A] connect $in_net
    set head [odb::dbNet_create $block "scan_in_${bit}_head"]
    [$buffer findITerm Y] connect $head
    place_at_port $buffer "scan_in\[$bit\]"

    set previous $head
    foreach inst $chain {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        error "[$inst getName] has its scan input joined already"
      }
      $input connect $previous
      set previous [scan_net_of [$inst findITerm QN]]
    }
    join_scan_output "scan_out\[$bit\]" $previous
  }
  global_connect
}

# Follows a net forward through buffers and inverters to the pins that it
# reaches: a list of {iterm-or-bterm inversions}.
proc scan_reach {net inversions} {
  global scan_buffer_pattern scan_inverter_pattern
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $scan_buffer_pattern $master] || [regexp $scan_inverter_pattern $master]} {
      set step [regexp $scan_inverter_pattern $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached {*}[scan_reach [$output getNet] [expr {$inversions + $step}]]
        }
      }
    } else {
      lappend reached [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend reached [list $bterm $inversions]
  }
  return $reached
}

# Each chain from its scan input, flop by flop, through any hardened block
# on the way, to the scan output it reaches.
proc trace_chains {bits} {
  global scan_flop_pattern
  set block [ord::get_db_block]
  set found {}
  foreach bit $bits {
    set name "scan_in\[$bit\]"
    set net [port_net $name]
    set inversions 0
    set length 0
    set through {}
    set first ""
    set last ""
    set visited [dict create]
    while 1 {
      set next {}
      foreach item [scan_reach $net $inversions] {
        lassign $item term parity
        if {[string match "*dbBTerm*" $term]} {
          if {[$term getIoType] eq "OUTPUT" && [string match "scan_out*" [$term getName]]} {
            lappend next [list port [$term getName] $parity]
          }
          continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && $pin eq "SI"} {
          lappend next [list flop $inst $parity]
        } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
          lappend next [list block [list $inst $pin] $parity]
        }
      }
      if {[llength $next] != 1} {
        error "chain from $name: [llength $next] scan loads after $length flops, one expected"
      }
      lassign [lindex $next 0] kind what parity
      if {$kind eq "port"} {
        set out $what
        set inversions $parity
        break
      }
      if {$kind eq "block"} {
        lassign $what inst pin
        if {![regexp {scan_in\[(\d+)\]} $pin -> index]} {
          error "chain from $name enters [$inst getName] at $pin"
        }
        lappend through [list [plain_name [$inst getName]] $pin]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set inversions $parity
        continue
      }
      set inst $what
      if {[dict exists $visited [$inst getId]]} {
        error "chain from $name loops at [$inst getName]"
      }
      dict set visited [$inst getId] 1
      if {$first eq ""} {
        set first [plain_name [$inst getName]]
      }
      set last [plain_name [$inst getName]]
      incr length
      set inversions [expr {$parity + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain from $name ends open at [$inst getName]"
      }
    }
    lappend found [dict create scan_in $name scan_out $out length $length inverted [expr {$inversions % 2}] \
      first $first last $last through $through]
  }
  return $found
}

proc write_chains {file chains generator} {
  set stream [open $file w]
  puts $stream "\{"
  puts $stream "  \"generator\": \"$generator\","
  puts $stream "  \"design\": \"[[ord::get_db_block] getName]\","
  puts $stream "  \"chains\": \["
  set entries {}
  foreach chain $chains {
    set fields [list "\"name\": \"[dict get $chain scan_in]\"" \
      "\"scan_in\": \"[dict get $chain scan_in]\"" "\"scan_out\": \"[dict get $chain scan_out]\"" \
      "\"length\": [dict get $chain length]" "\"inverted\": [dict get $chain inverted]" \
      "\"first\": \"[string map {\" \\\"} [dict get $chain first]]\"" \
      "\"last\": \"[string map {\" \\\"} [dict get $chain last]]\""]
    if {[llength [dict get $chain through]]} {
      lassign [lindex [dict get $chain through] 0] instance pin
      lappend fields "\"through\": \{\"instance\": \"$instance\", \"scan_in\": \"$pin\"\}"
    }
    lappend entries "    \{[join $fields {, }]\}"
  }
  puts $stream [join $entries ",\n"]
  puts $stream "  \]"
  puts $stream "\}"
  close $stream
}

proc report_chains {chains} {
  foreach chain $chains {
    set via ""
    if {[llength [dict get $chain through]]} {
      set via " through [join [lindex [dict get $chain through] 0] /]"
    }
    puts [format "scan: %s to %s, %d flops%s, %s" [dict get $chain scan_in] [dict get $chain scan_out] \
      [dict get $chain length] $via [expr {[dict get $chain inverted] ? "inverted" : "true"}]]
  }
}

# Buffer tree of the scan enable: depth and the largest fanout of its nets
proc report_scan_enable {port} {
  global scan_buffer_pattern scan_inverter_pattern
  set level [list [port_net $port]]
  set depth 0
  set widest 0
  set pins 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp $scan_buffer_pattern $master] || [regexp $scan_inverter_pattern $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr pins
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
  }
  puts "scan: $port reaches $pins pins through $depth levels, at most $widest loads a net"
  return $widest
}

# Bits of the level's scan input port, in order
proc scan_bits {} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}
