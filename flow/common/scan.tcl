source [file dirname [info script]]/stage.tcl
open_stage 2_5_grid
source [file dirname [info script]]/scan_swap.tcl

save_stage 2_6_scan
