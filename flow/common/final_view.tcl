source [file dirname [info script]]/stage.tcl

# One corner a session, from constraints without driving cells, since the
# model would count the clock port's driver into every arc.
read_libraries
read_db $stage_dir/6_final.odb
source $rc_script
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final_$::env(CORNER).spef
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $stage_dir/$::env(LEVEL)_$::env(CORNER).lib
