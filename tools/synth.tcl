# gatesyn script for one level: gatesyn tools/synth.tcl
# Inputs come from the make include (FLOW_LEVEL, TOP, RTL_FILES, BLACKBOXES, SDC_FILE,
# EXTRA_LIBS, OUT_DIR, THREADS, and STAGES_DIR if the inner stages are wanted).

set out_dir $::env(OUT_DIR)
source flow/common/settings.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries, slow corner, macro views last
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib [concat $macro_libs $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
set_dont_use $dont_use

# registers stay as written so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart for the cell count, with logic optimised across them
set_keep_hierarchy -all -across

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# inner stages guide the equivalence check and leave the netlist as it is
set stage_args {}
if {[info exists ::env(STAGES_DIR)] && $::env(STAGES_DIR) ne ""} {
  lappend stage_args -stages $::env(STAGES_DIR)
}
synthesize -effort $synth_effort {*}$stage_args

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_by_unit.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/1_synth.v
