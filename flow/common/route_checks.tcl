# Faults that stop a routed stage, each counted on a line of its own

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc count_overflow {file} {
  return [count_violations $file]
}

# Overflowing gcell edges and the largest excess of usage over capacity
proc count_overflow_tracks {file} {
  if {![file exists $file]} {
    return {0 0}
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set edges [regexp -all -line {^\s*violation type} $text]
  set worst 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    set worst [expr {max($worst, $usage - $capacity)}]
  }
  if {$edges != [llength [regexp -all -inline {capacity:\d+ usage:\d+} $text]]} {
    error "cannot read usage and capacity of every edge in $file"
  }
  return [list $edges $worst]
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc report_route_faults {violations_file stage} {
  set violations [count_violations $violations_file]
  set unrouted [unrouted_nets]
  set opens [count_wiring_faults]
  puts "route_violations: $violations ($violations_file)"
  puts "route_unrouted: [llength $unrouted] [lrange $unrouted 0 4]"
  puts "route_opens: $opens"
  require {$violations == 0} "$stage: $violations router rule violations, listed in $violations_file"
  require {[llength $unrouted] == 0} "$stage: [llength $unrouted] unrouted nets, first [lindex $unrouted 0]"
  require {$opens == 0} "$stage: $opens wiring faults (opens, dead ends, rings)"
}
