source [file dirname [info script]]/../common/stage.tcl
open_stage 2_3_macros

# rows are cut at the macro halos; an endcap that is a tap closes every row piece
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
