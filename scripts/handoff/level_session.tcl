# One level's final netlist and SPEF in OpenSTA at the slow and fast corners, as the flow session reads them.
# Environment: PLATFORM_DIR, LEVEL, NETLIST, SPEF_SLOW, SPEF_FAST, SDC, REPORT; EXTRA_LIBS_SLOW and
# EXTRA_LIBS_FAST name the views of the blocks inside. A script sources this file and then reads its SDC.

foreach name {PLATFORM_DIR LEVEL NETLIST SPEF_SLOW SPEF_FAST SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "[file rootname [file tail [info script]]]: cannot run: $name is not set"
    exit 2
  }
}
foreach name {NETLIST SPEF_SLOW SPEF_FAST SDC} {
  if {![file isfile $::env($name)]} {
    puts "[file rootname [file tail [info script]]]: cannot run: missing $name $::env($name)"
    exit 2
  }
}

source [file dirname [info script]]/../../flow/common/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
  set extra {}
  if {[info exists ::env(EXTRA_LIBS_[string toupper $corner])]} {
    set extra $::env(EXTRA_LIBS_[string toupper $corner])
  }
  foreach lib [concat [set ${corner}_libs] $macro_libs $extra] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach corner {slow fast} {
  if {![read_spef -corner $corner $::env(SPEF_[string toupper $corner])]} {
    puts "[file rootname [file tail [info script]]]: cannot run: SPEF of $corner not read"
    exit 2
  }
}
