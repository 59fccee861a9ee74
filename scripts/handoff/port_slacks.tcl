# Worst port slacks and the ports without a delay, in one file. The session that writes a hand-off SDC and
# the session that reads it alone both use these, so that their files compare line by line.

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

proc write_port_slacks {file heading} {
  set stream [open $file w]
  puts $stream $heading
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
