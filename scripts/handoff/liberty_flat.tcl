# One output arc and one input check of the top's slow Liberty view beside the same paths in flat timing: the
# top's and the slice's final netlists, each slice with the slice's SPEF (sta -no_init -exit). The ports get the
# view's own table point: clock and data transitions and the output load. Environment: PLATFORM_DIR,
# SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF, TOP_SPEF, SDC, OUTPUT, INPUT, CLOCK_SLEW, DATA_SLEW, LOAD, REPORT;
# DERATES=off times without the on-chip variation derates.

foreach name {PLATFORM_DIR SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC OUTPUT INPUT CLOCK_SLEW DATA_SLEW LOAD REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "liberty_flat: cannot compare: $name is not set"
    exit 2
  }
}
source [file dirname [info script]]/../../flow/common/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design qsf_top
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == qsf_slice" *] {get_full_name $cell}]] {
  if {![read_spef -path $slice $::env(SLICE_SPEF)]} {
    puts "liberty_flat: cannot compare: SPEF of $slice not read"
    exit 2
  }
}
if {![read_spef $::env(TOP_SPEF)]} {
  puts "liberty_flat: cannot compare: SPEF of the top not read"
  exit 2
}

# the view's constraints, then the ports on the table point, timed from the clock port
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
if {[info exists ::env(DERATES)] && $::env(DERATES) eq "off"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
      set_timing_derate -early 1.0 -cell_delay $cells
      set_timing_derate -late 1.0 -cell_delay $cells
    }
  }
}
set output [get_ports $::env(OUTPUT)]
set input [get_ports $::env(INPUT)]
set_input_transition $::env(CLOCK_SLEW) [get_ports clk]
set_input_transition $::env(DATA_SLEW) $input
set_load -pin_load $::env(LOAD) $output
set_output_delay 0 -clock clk $output
set_input_delay 0 -clock clk $input

proc path_figure {text pattern label} {
  if {![regexp $pattern $text -> value]} {
    puts "liberty_flat: cannot compare: no $label in: $text"
    exit 2
  }
  return $value
}

set stream [open $::env(REPORT) w]
foreach side {max min} {
  set text ""
  with_output_to_variable text [list report_checks -path_delay $side -to $output -format full_clock_expanded -digits 3]
  puts $stream $text
  puts $stream "output $side arrival [path_figure $text {(-?[0-9.]+)\s+data arrival time} arrival]"
  set text ""
  with_output_to_variable text [list report_checks -path_delay $side -from $input -format full_clock_expanded -digits 3]
  puts $stream $text
  puts $stream "input $side slack [path_figure $text {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} slack]"
  puts $stream "input $side uncertainty [path_figure $text {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} uncertainty]"
}
puts $stream "done"
close $stream
puts "liberty_flat: paths in $::env(REPORT)"
