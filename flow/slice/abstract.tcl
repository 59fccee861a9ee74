source [file dirname [info script]]/../common/stage.tcl
open_stage 3_3_detail

# The top routes only M7 over the slice, so every layer the slice uses is closed.
write_abstract_lef -bloat_occupied_layers $stage_dir/qsf_slice.lef
