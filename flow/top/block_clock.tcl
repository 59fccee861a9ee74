# Clock arrivals across the block: the spine's registers from the timer,
# the slices' registers as their clock pin plus the tree inside the slice,
# read from the slice's timing view of each corner.

# Early and late arrival of a pin's rising clock at one corner
proc clock_arrivals {pin corner} {
  set text [capture_report [list report_arrival -scene $corner -digits 3 $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin: $text"
  }
  return [list $early $late]
}

proc clock_arrival {pin corner} {
  lassign [clock_arrivals $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# The slice's earliest and latest register behind its clock pin, at the
# sharpest clock edge of the view's table
proc slice_tree_paths {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.]+)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value($kind)]} {
      error "no ${kind}_clock_tree_path in $lib"
    }
  }
  return [list $value(min) $value(max)]
}

proc slice_insertion {lib} {
  lassign [slice_tree_paths $lib] early late
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of the spine, without the slices
proc spine_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Insertion and spread over every register of the block, derates in, one
# line a corner: the latest arrival and the latest less the earliest.
proc report_block_clock {file slices libs} {
  set pins [spine_clock_pins]
  set stream [open $file w]
  foreach corner {slow fast} {
    lassign [slice_tree_paths [dict get $libs $corner]] inside_early inside_late
    set spine_early 1e9
    set spine_late -1e9
    foreach pin $pins {
      lassign [clock_arrivals $pin $corner] early late
      set spine_early [expr {min($spine_early, $early)}]
      set spine_late [expr {max($spine_late, $late)}]
    }
    set slice_early 1e9
    set slice_late -1e9
    foreach inst $slices {
      lassign [clock_arrivals $inst/clk $corner] early late
      set slice_early [expr {min($slice_early, $early + $inside_early)}]
      set slice_late [expr {max($slice_late, $late + $inside_late)}]
    }
    set latest [expr {max($spine_late, $slice_late)}]
    set spread [expr {$latest - min($spine_early, $slice_early)}]
    set lines [list \
      [format "clock_spine_ps %.1f %.1f %s (%d registers)" $spine_early $spine_late $corner [llength $pins]] \
      [format "clock_slices_ps %.1f %.1f %s (pins and %.1f to %.1f inside)" $slice_early $slice_late $corner $inside_early $inside_late] \
      [format "clock_insertion_ps %.1f %s" $latest $corner] \
      [format "clock_skew_ps %.1f %s" $spread $corner]]
    foreach line $lines {
      puts $line
      puts $stream $line
    }
  }
  close $stream
}
