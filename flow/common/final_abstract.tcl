source [file dirname [info script]]/stage.tcl
read_libraries
read_db $stage_dir/6_final.odb

# The top routes only M7 over the block, so every layer the block uses is closed.
write_abstract_lef -bloat_occupied_layers $stage_dir/$::env(LEVEL).lef
