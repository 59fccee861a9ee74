# Loading and saving of one flow stage, shared by both levels.
# FLOW_LEVEL, LEVEL, BUILD_DIR, THREADS and SDC_FILE come from the make include.

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/settings.tcl
source $flow_dir/$::env(FLOW_LEVEL)/settings.tcl
# the place-and-route tool's own commands, behind project procedures
source $flow_dir/../tools/pnr_commands.tcl

# A trial may change settings from a folder of its own, never committed,
# with one file a level (slice.tcl, top.tcl).
if {[info exists ::env(TRIAL_SETTINGS)] && [file exists $::env(TRIAL_SETTINGS)/$::env(FLOW_LEVEL).tcl]} {
  source $::env(TRIAL_SETTINGS)/$::env(FLOW_LEVEL).tcl
}
set stage_dir [file normalize $::env(BUILD_DIR)/$::env(LEVEL)]
file mkdir $stage_dir/reports
set_thread_count $::env(THREADS)

# One corner a session: slow unless CORNER names typical or fast.
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs typical_libs fast_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  set corner slow
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
  }
  foreach lib [concat [set ${corner}_libs] $macro_libs $::env(EXTRA_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global rc_script dont_use
  read_sdc $::env(SDC_FILE)
  source $rc_script
  set_dont_use $dont_use
}

# Both modes hold the scan enable by case analysis, so the timer gives its buffer
# tree no slew and repair leaves it alone (340 ps at SS against the 320 ps limit
# once routed). Repairs run with the case lifted; the stages all read func.
proc with_scan_enable_free {script} {
  global scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  uplevel 1 $script
  set_case_analysis 0 $port
}

proc open_stage {name} {
  global stage_dir
  read_libraries
  read_db $stage_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

# Macro instances of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Standard-cell area over the free core: core less macros and their halos
proc report_utilization {file} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set halo_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] / double($dbu) - $macro_halo, [$core xMin] / double($dbu))}]
      set y0 [expr {max([$box yMin] / double($dbu) - $macro_halo, [$core yMin] / double($dbu))}]
      set x1 [expr {min([$box xMax] / double($dbu) + $macro_halo, [$core xMax] / double($dbu))}]
      set y1 [expr {min([$box yMax] / double($dbu) + $macro_halo, [$core yMax] / double($dbu))}]
      set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0) - $area}]
    } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $macro_area - $halo_area}]
  set stream [open $file w]
  puts $stream [format "core_area_um2 %.1f" $core_area]
  puts $stream [format "macros %d" $macros]
  puts $stream [format "macro_area_um2 %.1f" $macro_area]
  puts $stream [format "halo_area_um2 %.1f" $halo_area]
  puts $stream [format "free_area_um2 %.1f" $free_area]
  puts $stream [format "cells %d" $cells]
  puts $stream [format "cell_area_um2 %.1f" $cell_area]
  puts $stream [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
  close $stream
  puts "utilization: [format %.2f [expr {100.0 * $cell_area / $free_area}]]% of $free_area um2 free area"
}

proc report_timing_summary {file} {
  set stream [open $file w]
  puts $stream "wns_ps [format %.1f [worst_slack -max]]"
  puts $stream "tns_ps [format %.1f [total_negative_slack -max]]"
  close $stream
  report_wns
  report_tns
}

# Pins of one group, in the order given, spread evenly over a span of one
# edge, taking the layers in turn, each pin on a track of its layer at least
# two tracks from the last pin on that layer.
proc place_pin_group {names edge layers low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach layer $layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$edge eq "right" || $edge eq "left"} {
      set pattern($layer) [$grid getGridPatternY 0]
    } else {
      set pattern($layer) [$grid getGridPatternX 0]
    }
    set last($layer) -2
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $pattern($layer) origin count step
    set along [expr {round(($low + ($index + 0.5) * $pitch) * $dbu)}]
    set track [expr {max(round(double($along - $origin) / $step), $last($layer) + 2)}]
    set along [expr {($origin + $track * $step) / double($dbu)}]
    if {$along > $high} {
      error "pins of [lindex $names 0] do not fit between $low and $high um on $layers"
    }
    switch $edge {
      right { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      left { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set last($layer) $track
    incr index
  }
}
