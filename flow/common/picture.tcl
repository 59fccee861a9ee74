# Picture of a saved stage, read from its DEF
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../$::env(FLOW_LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer takes one display option without a window, so the supply
# straps, which would hide the cells, are dropped from this session instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 0.1 $::env(IMAGE_FILE)
