source [file dirname [info script]]/stage.tcl
source $flow_dir/common/corners.tcl

# The layout tool's worst port slacks on the final database with the flow's
# constraints of one mode, read after the parasitics of both corners as the
# hand-off SDC's writer reads them (scripts/handoff/write_sdc.tcl). The
# read-back shows them beside its own figures and does not judge them.
set mode $::env(MODE)
read_libraries_by_corner
read_db $stage_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final_$corner.spef
}
read_clocked_constraints $::env(SDC_FILE)

source $flow_dir/../scripts/handoff/port_slacks.tcl
set ports_file $stage_dir/reports/6_final_${mode}_layout_ports.txt
write_port_slacks $ports_file "mode $mode"
puts "ports: $mode port slacks in $ports_file"
