# A hand-off SDC read alone on its final netlist and SPEF (sta -no_init -exit), with its worst port slacks.
# Environment: PLATFORM_DIR, LEVEL, NETLIST, SPEF_SLOW, SPEF_FAST, SDC, REPORT; EXTRA_LIBS_SLOW and
# EXTRA_LIBS_FAST name the views of the blocks inside.

source [file dirname [info script]]/level_session.tcl

# The judge reads every warning between these two lines as a fault of the file.
puts "sdc_alone: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "sdc_alone: cannot check: $message"
  exit 2
}
puts "sdc_alone: read"

source [file dirname [info script]]/port_slacks.tcl
write_port_slacks $::env(REPORT) "sdc $::env(SDC)" $::env(SDC)
puts "sdc_alone: port slacks in $::env(REPORT)"
