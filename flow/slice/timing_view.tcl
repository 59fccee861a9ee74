source [file dirname [info script]]/../common/stage.tcl
open_stage 3_3_detail

# One corner a session, from constraints without driving cells, since the
# model would count the clock port's driver into every arc.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
write_timing_model -library_name qsf_slice_$::env(CORNER) -cell_name qsf_slice $stage_dir/qsf_slice_$::env(CORNER).lib
