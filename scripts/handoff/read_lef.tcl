# Abstracts of the hand-off read back in OpenROAD (openroad -no_init -exit): outline, pins with their layers and
# edges, and blockages, one line a fact. Environment: PLATFORM_DIR, LEFS (the blocks' abstracts), REPORT.

foreach name {PLATFORM_DIR LEFS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_lef: cannot check: $name is not set"
    exit 2
  }
}
source [file dirname [info script]]/../../flow/common/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set stream [open $::env(REPORT) w]
foreach lef $::env(LEFS) {
  if {![file isfile $lef]} {
    puts "read_lef: cannot check: missing $lef"
    exit 2
  }
  read_lef -library $lef
  set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
  if {[llength $masters] != 1} {
    puts "read_lef: cannot check: $lef holds [llength $masters] macros, not one"
    exit 2
  }
  set master [lindex $masters 0]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts $stream [format "macro %s %s %.3f %.3f" [$master getName] [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  # each pin shape by layer, and the edge it touches
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set edges {}
        if {[$box xMin] <= 0} { lappend edges west }
        if {[$box xMax] >= $width} { lappend edges east }
        if {[$box yMin] <= 0} { lappend edges south }
        if {[$box yMax] >= $height} { lappend edges north }
        if {![llength $edges]} { set edges inside }
        puts $stream [format "pin %s %s %s %s %s %s" [$master getName] [$mterm getName] [$mterm getIoType] \
          [$mterm getSigType] [[$box getTechLayer] getName] [join $edges ,]]
      }
    }
  }

  # blockages, whole when one covers the outline
  foreach box [$master getObstructions] {
    set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
    puts $stream [format "obstruction %s %s %s" [$master getName] [[$box getTechLayer] getName] \
      [expr {$whole ? "whole" : "part"}]]
  }
}
puts $stream "done"
close $stream
puts "read_lef: [llength $::env(LEFS)] abstracts in $::env(REPORT)"
