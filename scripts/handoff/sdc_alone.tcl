# A hand-off SDC read alone on its final netlist and SPEF (sta -no_init -exit), with its worst port slacks.
# Environment: PLATFORM_DIR, LEVEL, NETLIST, SPEF_SLOW, SPEF_FAST, SDC, REPORT; EXTRA_LIBS_SLOW and
# EXTRA_LIBS_FAST name the views of the blocks inside.

foreach name {PLATFORM_DIR LEVEL NETLIST SPEF_SLOW SPEF_FAST SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc_alone: cannot check: $name is not set"
    exit 2
  }
}
foreach name {NETLIST SPEF_SLOW SPEF_FAST SDC} {
  if {![file isfile $::env($name)]} {
    puts "sdc_alone: cannot check: missing $name $::env($name)"
    exit 2
  }
}

# both corners, as in the session that wrote the file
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
    puts "sdc_alone: cannot check: SPEF of $corner not read"
    exit 2
  }
}

# The judge reads every warning between these two lines as a fault of the file.
puts "sdc_alone: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "sdc_alone: cannot check: $message"
  exit 2
}
puts "sdc_alone: read"

source [file dirname [info script]]/port_slacks.tcl
write_port_slacks $::env(REPORT) "sdc $::env(SDC)"
puts "sdc_alone: port slacks in $::env(REPORT)"
