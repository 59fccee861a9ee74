source [file dirname [info script]]/../common/stage.tcl
read_libraries
read_db $stage_dir/6_final.odb

# The writer closes every layer in use, M8 and M9 included, and gives the
# supply nets only the slivers where rails and straps meet the die edge. The
# device connects its supply to the M9 straps under the bumps, so those
# straps become the power pins and M9 is left open around them. M8 stays
# closed, because its straps are no pins and a device wire there would short.
set written $stage_dir/qsf_top_writer.lef
write_abstract_lef -bloat_occupied_layers $written

# M9 straps of each supply net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_layer M9
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set shapes($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} {
        continue
      }
      lappend shapes($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }]
    }
  }
  if {![llength $shapes($name)]} {
    error "$name has no $pin_layer strap to carry its pin"
  }
  set use($name) [$net getSigType]
}

# the writer's text, less its supply pins and its M9 blockage
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set kept {}
set skip_until ""
set in_obs 0
set skip_layer 0
foreach line $lines {
  if {$skip_until ne ""} {
    if {$line eq $skip_until} {
      set skip_until ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin] && [info exists shapes($pin)]} {
    set skip_until "  END $pin"
    continue
  }
  if {$line eq "  OBS"} {
    foreach name [lsort [array names shapes]] {
      lappend kept "  PIN $name" "    DIRECTION INOUT ;" "    USE $use($name) ;" "    PORT" "      LAYER $pin_layer ;"
      foreach rect $shapes($name) {
        lappend kept "        RECT  [join $rect { }] ;"
      }
      lappend kept "    END" "  END $name"
    }
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set skip_layer [expr {$layer eq $pin_layer}]
  }
  if {$in_obs && $skip_layer} {
    continue
  }
  lappend kept $line
}

set stream [open $stage_dir/qsf_top.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
file delete $written
foreach name [lsort [array names shapes]] {
  puts "abstract: $name pin on [llength $shapes($name)] $pin_layer straps"
}
