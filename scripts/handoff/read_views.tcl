# Liberty views, final netlist and typical SPEF of one level read back in OpenSTA (sta -no_init -exit), one line
# a fact. Environment: PLATFORM_DIR, LEVEL, NETLIST, SPEF (typical), VIEWS (the level's Liberty views), REPORT;
# EXTRA_LIBS names the typical views of the blocks inside.

foreach name {PLATFORM_DIR LEVEL NETLIST SPEF VIEWS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_views: cannot check: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(VIEWS)] {
  if {![file isfile $file]} {
    puts "read_views: cannot check: missing $file"
    exit 2
  }
}
set stream [open $::env(REPORT) w]

# each view of the level as a library of its own, its pins and its clock insertion
foreach view $::env(VIEWS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  if {![read_liberty $view]} {
    puts "read_views: cannot check: $view not read"
    exit 2
  }
  set fresh [lmap library [get_libs *] {
    expr {[get_name $library] in $known ? [continue] : [get_name $library]}
  }]
  if {[llength $fresh] != 1} {
    puts "read_views: cannot check: $view gave [llength $fresh] libraries"
    exit 2
  }
  set cells [get_lib_cells -quiet $fresh/*]
  puts $stream "view $view library $fresh cells [llength $cells]"
  foreach cell $cells {
    foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
      puts $stream "view_pin [file tail $view] [get_name $pin] [get_property $pin direction]"
    }
  }
}

# the netlist on the typical cells, with its parasitics
source [file dirname [info script]]/../../flow/common/settings.tcl
set extra [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
foreach lib [concat $typical_libs $macro_libs $extra] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design $::env(LEVEL)]} {
  puts "read_views: cannot check: $::env(LEVEL) not linked"
  exit 2
}
foreach port [get_ports *] {
  puts $stream "port [get_full_name $port] [get_property $port direction]"
}
puts $stream "instances [llength [get_cells *]]"
if {![read_spef $::env(SPEF)]} {
  puts "read_views: cannot check: $::env(SPEF) not read"
  exit 2
}
set text ""
with_output_to_variable text {report_parasitic_annotation}
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    puts $stream "annotation [string trim $line]"
  }
}
puts $stream "done"
close $stream
puts "read_views: $::env(LEVEL) in $::env(REPORT)"
