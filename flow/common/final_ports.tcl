source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl

# Hand-off SDC of one mode. The parasitics are read ahead of the constraints,
# so the port budgets are resolved against the mean clock arrival on the
# extracted tree, and write_sdc keeps only its reference pin.
set mode $::env(MODE)
read_libraries_by_corner
read_db $stage_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final_$corner.spef
}
read_clocked_constraints $::env(SDC_FILE)
write_sdc $stage_dir/6_final_$mode.sdc

# port slacks of this session, for the stand-alone read-back
source $flow_dir/../scripts/handoff/port_slacks.tcl
set ports_file $stage_dir/reports/6_final_${mode}_ports.txt
write_port_slacks $ports_file "mode $mode"
puts "sdc: $mode written, port slacks in $ports_file"
