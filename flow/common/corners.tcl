# Stages behind the clock tree time the slow corner for setup and the fast
# one for hold in one session; the timing views still take one corner each.

proc read_libraries_by_corner {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    set extra {}
    if {[info exists ::env(EXTRA_LIBS_[string toupper $corner])]} {
      set extra $::env(EXTRA_LIBS_[string toupper $corner])
    }
    foreach lib [concat [set ${corner}_libs] $macro_libs $extra] {
      read_liberty -corner $corner $lib
    }
  }
}

# Behind the tree the port budgets count from its mean arrival, which the
# constraints read from ::clock_tree_built.
proc open_stage_by_corner {name {sdc ""}} {
  global stage_dir
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_libraries_by_corner
  read_db $stage_dir/$name.odb
  read_clocked_constraints $sdc
}

proc read_clocked_constraints {sdc} {
  global rc_script dont_use
  source $rc_script
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# One line a figure, for the make log and for CI
proc report_slacks {file} {
  set setup [worst_slack -max -corner slow]
  set setup_total [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_total [total_negative_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  set lines [list \
    [format "wns_setup_ps %.1f slow" $setup] \
    [format "tns_setup_ps %.1f slow" $setup_total] \
    [format "wns_hold_ps %.1f fast" $hold] \
    [format "tns_hold_ps %.1f fast" $hold_total] \
    [format "wns_hold_slow_ps %.1f slow" $hold_slow]]
  set stream [open $file w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Insertion and skew of the clock at the register pins, each corner
proc report_clock_tree {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    puts $stream "corner $corner"
    puts $stream [capture_report [list report_clock_latency -corner $corner -digits 1]]
    puts $stream [capture_report [list report_clock_skew -corner $corner -digits 1]]
  }
  close $stream
  puts "clock: latency and skew in $file"
}

proc capture_report {command} {
  set text ""
  with_output_to_variable text $command
  return $text
}

# Stops the stage on the first fault that CI must not pass.
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    exit 1
  }
}
