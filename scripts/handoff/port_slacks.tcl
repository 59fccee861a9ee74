# Worst port slacks, the ports without a delay and the reference pins, in one file. The session that
# writes a hand-off SDC and the session that reads it alone both use these, so that their files compare
# line by line.

proc worst_port_slack {side direction} {
  if {$direction eq "input"} {
    set ends [list -from [all_inputs -no_clocks]]
  } else {
    set ends [list -to [all_outputs]]
  }
  set text ""
  with_output_to_variable text [concat [list report_checks -path_delay $side -format end -digits 3] $ends]
  set slacks [lmap {match slack state} [regexp -all -inline {(-?[0-9.]+) \((MET|VIOLATED)\)} $text] {set slack}]
  if {[llength $slacks]} {
    return [tcl::mathfunc::min {*}$slacks]
  }
  if {[string match "*No paths found*" $text]} {
    return none
  }
  error "unread path report: $text"
}

proc ports_without_delay {} {
  set text ""
  with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay}
  set names {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {missing set_(input|output)_delay} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names "$kind $name"
    } else {
      set kind ""
    }
  }
  return [lsort $names]
}

# The reference pins that an SDC file names, each with whether a clock edge arrives there at every
# corner: a port delay counts from that arrival, so from a pin without one the port is not timed at all.
# A register behind a clock gate whose enable is held at 1 is such a pin in OpenSTA, which then passes
# no edge through the gate.
proc reference_pins {sdc {corners {slow fast}}} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $text] {
    lappend names [string trim $name "{} "]
  }
  set found {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend found "missing $name"
      continue
    }
    set state clocked
    foreach corner $corners {
      set arrivals ""
      with_output_to_variable arrivals [list report_arrival -scene $corner -digits 3 [lindex $pin 0]]
      if {![regexp {\(\S+ [\^v]\) r -?[0-9.]+:} $arrivals]} {
        set state unclocked
      }
    }
    lappend found "$state $name"
  }
  return $found
}

proc write_port_slacks {file heading {sdc ""}} {
  set stream [open $file w]
  puts $stream $heading
  if {$sdc ne ""} {
    foreach entry [reference_pins $sdc] {
      puts $stream "reference $entry"
    }
  }
  foreach direction {input output} {
    foreach side {max min} {
      puts $stream "worst $direction $side [worst_port_slack $side $direction]"
    }
  }
  foreach entry [ports_without_delay] {
    puts $stream "no_delay $entry"
  }
  puts $stream "done"
  close $stream
}
