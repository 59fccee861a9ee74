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
  set opens [check_wiring]
  puts "route_violations: $violations ($violations_file)"
  puts "route_unrouted: [llength $unrouted] [lrange $unrouted 0 4]"
  puts "route_opens: $opens"
  require {$violations == 0} "$stage: $violations router rule violations, listed in $violations_file"
  require {[llength $unrouted] == 0} "$stage: [llength $unrouted] unrouted nets, first [lindex $unrouted 0]"
  require {$opens == 0} "$stage: $opens wiring faults by check_wiring"
}
