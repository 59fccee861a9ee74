source [file dirname [info script]]/../common/stage.tcl
open_stage 2_5_grid
source $flow_dir/common/scan_swap.tcl

save_stage 2_6_scan
