# Power of the block's final netlists in each window of the workload run (sta -no_init -exit),
# at the slow corner (SS, 0.63 V, 100 C) of the target, with the RTL's activity on every register output, clock gate, memory
# output and input port. The rest is propagated through the logic.
#
# Environment: PLATFORM_DIR, SLICE_NETLIST, TOP_NETLIST, SDC, WORK, WINDOWS (names, each with
# WORK/NAME.activity); SLICE_SPEF and TOP_SPEF where the parasitics are to be read.

foreach name {PLATFORM_DIR SLICE_NETLIST TOP_NETLIST SDC WORK WINDOWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: cannot check: $name is not set"
    exit 2
  }
}
foreach name {SLICE_NETLIST TOP_NETLIST SDC SLICE_SPEF TOP_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file isfile $::env($name)]} {
    puts "idle_power: cannot check: missing $name $::env($name)"
    exit 2
  }
}
set slice_module [expr {[info exists ::env(SLICE_MODULE)] ? $::env(SLICE_MODULE) : "qsf_slice"}]
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "qsf_top"}]
set work $::env(WORK)

# The idle target is set at SS, where leakage is several times the typical corner's.
source [file dirname [info script]]/../../flow/common/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_cmd_units -time ps

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_module
set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_module" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  puts "idle_power: cannot check: $top_module holds [llength $slices] $slice_module instances, not four"
  exit 2
}

# parasitics
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  foreach slice $slices {
    if {![read_spef -path $slice $::env(SLICE_SPEF)]} {
      puts "idle_power: cannot check: SPEF of $slice not read"
      exit 2
    }
  }
  puts "idle_power: parasitics of every slice from $::env(SLICE_SPEF)"
} else {
  puts "idle_power: no parasitics for the slices, pin loads only"
}
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  if {![read_spef $::env(TOP_SPEF)]} {
    puts "idle_power: cannot check: SPEF of the top not read"
    exit 2
  }
  puts "idle_power: parasitics of the top from $::env(TOP_SPEF)"
} else {
  puts "idle_power: no parasitics for the top, pin loads only"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# A netlist name holds the RTL path with dots, and a register's name ends in its
# synthesis suffix ($_DFFE_PP_ and the like). The activity keys are RTL paths with slashes.
proc activity_key {instance {pin ""}} {
  regsub {\$_[A-Z0-9_]+_$} $instance {} instance
  set key [string map {. /} $instance]
  if {$pin ne ""} {
    append key / $pin
  }
  return $key
}

proc level_of {name} {
  return [expr {[regexp {^u_slice[0-9]+/} $name] ? "slice" : "top"}]
}

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set registers {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![string match ICG* $master] && ![string match fake* $master]} {
    lappend registers $cell
  }
}

# With LEVEL_SPLIT set, each window also gives the power of each level by kind of cell
# (scripts/power_by_level.py reads it). Clock cells are the gates and the tree's buffers,
# which the tree builder and the H-tree script name clkbuf, clkload and htree.
set split [expr {[info exists ::env(LEVEL_SPLIT)] && $::env(LEVEL_SPLIT) ne ""}]
if {$split} {
  foreach level {slice top} {
    foreach kind {clock registers logic memories} {
      set split_cells($level,$kind) {}
    }
  }
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] || [regexp {^(TAPCELL|FILLER|DECAP|qsf_slice$)} $master]} {
      continue
    }
    set name [get_full_name $cell]
    set leaf [lindex [split $name /] end]
    if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|htree_)} $leaf]} {
      set kind clock
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      set kind registers
    } elseif {[string match fake* $master]} {
      set kind memories
    } else {
      set kind logic
    }
    lappend split_cells([level_of $name],$kind) $cell
  }
}

# Each window replaces every annotation of the one before, or takes it away.
foreach window [split $::env(WINDOWS) ,] {
  set path $work/$window.activity
  if {![file isfile $path]} {
    puts "idle_power: cannot check: missing $path"
    exit 2
  }
  array unset activity
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] key density duty
    set activity($key) [list $density $duty]
  }
  close $stream
  unset -nocomplain count
  foreach name {slice_total slice_annotated top_total top_annotated gates_total gates_annotated
                macro_total macro_annotated port_total port_annotated} {
    set count($name) 0
  }

  # clock gates, by their enable and gated clock
  foreach cell $gates {
    set name [get_full_name $cell]
    incr count(gates_total)
    set found 0
    foreach pin_name {ENA GCLK} {
      set key [activity_key $name $pin_name]
      if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins [get_pins $name/$pin_name] -density $density -duty $duty
        incr found
      } else {
        unset_power_activity -pins [get_pins $name/$pin_name]
      }
    }
    if {$found == 2} {
      incr count(gates_annotated)
    } else {
      puts "idle_power: unannotated clock gate $name"
    }
  }

  # register outputs; a QN output takes the complement's duty
  foreach cell $registers {
    set name [get_full_name $cell]
    set level [level_of $name]
    incr count(${level}_total)
    set key [activity_key $name]
    if {![info exists activity($key)]} {
      if {$count(${level}_total) - $count(${level}_annotated) <= 20} {
        puts "idle_power: unannotated register $name"
      }
      unset_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"]
      continue
    }
    lassign $activity($key) density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -density $density -duty $pin_duty
    }
    incr count(${level}_annotated)
  }

  # memory outputs
  foreach cell $macros {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      incr count(macro_total)
      set key [activity_key $name [get_property $pin lib_pin_name]]
      if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr count(macro_annotated)
      } else {
        unset_power_activity -pins $pin
      }
    }
  }

  # input ports; the clock takes its SDC waveform
  foreach port [all_inputs -no_clocks] {
    incr count(port_total)
    set key [get_full_name $port]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr count(port_annotated)
    } else {
      unset_power_activity -input_ports $port
    }
  }

  foreach group {slice top gates macro port} {
    puts "ANNOTATED $window $group $count(${group}_annotated) $count(${group}_total)"
  }
  report_power -format json -digits 6 > $work/${window}_design.json
  if {[llength $macros]} {
    report_power -instances $macros -format json -digits 6 > $work/${window}_macros.json
  } else {
    set stream [open $work/${window}_macros.json w]
    puts $stream {[]}
    close $stream
  }
  report_power -digits 6 > $work/${window}_design.txt
  if {$split} {
    foreach key [lsort [array names split_cells]] {
      if {[llength $split_cells($key)]} {
        report_power -instances $split_cells($key) -format json -digits 6 > $work/${window}_[string map {, _} $key].json
      }
    }
    puts "SPLIT $window [lsort [array names split_cells]]"
  }
  puts "POWER $window $work/${window}_design.json $work/${window}_macros.json"
}
