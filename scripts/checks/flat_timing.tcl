# Flat timing of the block: the top's and the slice's final netlists, each slice instance with the
# slice's own parasitics, one corner and one path type a session (sta -no_init -exit).
#
# Environment: PLATFORM_DIR, CORNER (slow or fast), PATHS (setup or hold), SLICE_NETLIST, TOP_NETLIST,
# SLICE_SPEF, TOP_SPEF, SDC, REPORT; CLOCK_REPORT adds each register's clock arrival.

foreach name {PLATFORM_DIR CORNER PATHS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: cannot check: $name is not set"
    exit 2
  }
}
foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC} {
  if {![file isfile $::env($name)]} {
    puts "flat_timing: cannot check: missing $name $::env($name)"
    exit 2
  }
}
set slice_module [expr {[info exists ::env(SLICE_MODULE)] ? $::env(SLICE_MODULE) : "qsf_slice"}]
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "qsf_top"}]
set report [open $::env(REPORT) w]
set start [clock seconds]

proc elapsed {step} {
  puts "flat_timing: $step after [expr {[clock seconds] - $::start}] s"
  flush stdout
}

# libraries of one corner
source [file dirname [info script]]/../../flow/common/settings.tcl
switch $::env(CORNER) {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { puts "flat_timing: cannot check: corner $::env(CORNER)"; exit 2 }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set_cmd_units -time ps

# netlists and parasitics
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_module
set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_module" *] { get_full_name $cell }]]
if {![llength $slices]} {
  puts "flat_timing: cannot check: $top_module holds no $slice_module"
  exit 2
}
foreach slice $slices {
  if {![read_spef -path $slice $::env(SLICE_SPEF)]} {
    puts "flat_timing: cannot check: SPEF of $slice not read"
    exit 2
  }
}
if {![read_spef $::env(TOP_SPEF)]} {
  puts "flat_timing: cannot check: SPEF of the top not read"
  exit 2
}
elapsed "netlists and parasitics read"

# The port budgets take the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The memories have a typical view only, so they take a wider derate, as in the slice's own constraints.
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# registers of the spine and of each slice
set spine_registers {}
foreach slice $slices {
  set slice_registers($slice) {}
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  if {$owner in $slices} {
    lappend slice_registers($owner) $cell
  } else {
    lappend spine_registers $cell
  }
}
set spine_ends [concat $spine_registers [all_inputs] [all_outputs]]

# Crossings: spine into a slice, a slice into the spine, and one slice into another. Paths are chosen
# by their registers, because a hierarchical pin between two slices is also the other slice's pin on
# the same net. Each crossing is a path group, defined ahead of the first timing update, so that one
# search serves the worst slack and every crossing. A report_checks with -from and -to lists of this
# size searches the whole block again for each crossing, about 2.3 minutes each.
set crossings {}
foreach slice $slices {
  lappend crossings [list "spine_to_$slice" $spine_ends $slice_registers($slice)]
  lappend crossings [list "${slice}_to_spine" $slice_registers($slice) $spine_ends]
}
foreach from $slices {
  foreach to $slices {
    if {$from ne $to} {
      lappend crossings [list "${from}_to_$to" $slice_registers($from) $slice_registers($to)]
    }
  }
}
foreach crossing $crossings {
  lassign $crossing label from to
  if {![llength $from] || ![llength $to]} {
    puts "flat_timing: cannot check: no registers for $label"
    exit 2
  }
  group_path -name $label -from $from -to $to
}
set labels [lmap crossing $crossings { lindex $crossing 0 }]

set side [expr {$::env(PATHS) eq "setup" ? "max" : "min"}]
puts $report "corner $::env(CORNER) paths $::env(PATHS) slices [join $slices { }]"
with_output_to_variable text [list report_worst_slack -$side -digits 2]
if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+|INF)} $text -> worst]} {
  puts "flat_timing: cannot check: unread worst slack: $text"
  exit 2
}
with_output_to_variable text [list report_tns -$side -digits 2]
if {![regexp {tns(?: max| min)?\s+(-?[0-9.]+)} $text -> tns]} {
  puts "flat_timing: cannot check: unread total negative slack: $text"
  exit 2
}
puts $report "wns_ps $worst"
puts $report "tns_ps $tns"
elapsed "worst slack"

# The report commands run in a scope of their own, so each takes its words as a list.
with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -digits 2 \
                                -group_path_count 1 -path_group $labels]
elapsed "crossings"

# split the report into its paths, by group
foreach label $labels {
  set paths($label) {}
}
set blocks {}
set block {}
foreach line [split $text \n] {
  if {[string match "Startpoint: *" $line] && [llength $block]} {
    lappend blocks [join $block \n]
    set block {}
  }
  lappend block $line
}
lappend blocks [join $block \n]
foreach block $blocks {
  if {![regexp {Path Group: (\S+)} $block -> group]} {
    if {[string trim $block] ne "" && ![string match "*No paths found*" $block]} {
      puts "flat_timing: cannot check: path without a group in the crossing report"
      exit 2
    }
    continue
  }
  if {![info exists paths($group)]} {
    puts "flat_timing: cannot check: path of group $group, which is no crossing"
    exit 2
  }
  if {$paths($group) ne ""} {
    puts "flat_timing: cannot check: two paths of group $group"
    exit 2
  }
  set paths($group) [string trimright $block]
}
foreach label $labels {
  if {$paths($label) eq ""} {
    puts $report "crossing $label none"
  } elseif {[regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $paths($label) -> slack]} {
    puts $report "crossing $label $slack"
    puts $report $paths($label)
    puts $report ""
  } else {
    puts "flat_timing: cannot check: unread path report for $label"
    exit 2
  }
}

# Clock gates of both levels and the registers behind each. A gate is timed when its gated clock
# carries an early and a late rising arrival and every register behind it has both too.
# A constant 1 on an ICG's enable or scan enable leaves no rising edge on its output in sta, so such
# a gate drops out of the tree silently.
proc timed {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $early] && [string is double -strict $late]
                && ![string match "*INF*" "$early $late"]}]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set gates [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] { get_full_name $cell }]]
set timed_gates 0
foreach gate $gates {
  set owner [lindex [split $gate /] 0]
  set level [expr {$owner in $slices ? $slice_module : $top_module}]
  set output [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
  if {[llength $output] != 1} {
    puts "flat_timing: cannot check: clock gate $gate has [llength $output] outputs"
    exit 2
  }
  set registers 0
  set registers_timed 0
  foreach cell [get_fanout -from $output -flat -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $register_clock_pins $name]} {
      continue
    }
    incr registers
    set clock_timed 1
    foreach pin [dict get $register_clock_pins $name] {
      set clock_timed [expr {$clock_timed && [timed $pin]}]
    }
    incr registers_timed $clock_timed
  }
  set gate_timed [expr {[timed $output] && $registers > 0 && $registers_timed == $registers}]
  incr timed_gates $gate_timed
  puts $report "gate $gate $level [get_property [get_cells $gate] ref_name] registers $registers\
                with_arrival $registers_timed [expr {$gate_timed ? "timed" : "untimed"}]"
}
puts $report "gates [llength $gates] timed $timed_gates"
elapsed "clock gates"

# clock arrival at each register, midway between early and late
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set clocks [open $::env(CLOCK_REPORT) w]
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![timed $pin]} {
      puts "flat_timing: cannot check: no clock arrival at [get_full_name $pin]"
      exit 2
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $clocks "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $early $late"
    incr count
  }
  close $clocks
  puts $report "clock_pins $count"
}

puts $report "done"
close $report
puts "flat_timing: $::env(CORNER) $::env(PATHS): worst slack $worst, total negative $tns"
