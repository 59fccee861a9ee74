# Each slice port's two sides of its crossing, read off final netlists at the slow corner
# sta -no_init -exit constraints/crossing_split.tcl, with SLICE_NETLIST, SLICE_SPEF, SDC and REPORT set,
# and TOP_NETLIST and TOP_SPEF for the flat block (without them, the slice alone against its own SDC).
# FROM_PORTS adds the worst path from each of those top ports.

foreach name {SLICE_NETLIST SLICE_SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossing_split: $name is not set"
        exit 2
    }
}
set flat [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]

source [file dirname [info script]]/../flow/common/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
set_cmd_units -time ps

# netlists and parasitics
read_verilog $::env(SLICE_NETLIST)
if {$flat} {
    read_verilog $::env(TOP_NETLIST)
    link_design qsf_top
    set slices [lsort [lmap cell [get_cells -filter "ref_name == qsf_slice" *] { get_full_name $cell }]]
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
    read_spef $::env(TOP_SPEF)
} else {
    link_design qsf_slice
    set slices {""}
    read_spef $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$flat} {
    foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
    }
}
report_worst_slack -max -digits 2

set clock [get_clocks clk]
set period [get_property $clock period]
set report [open $::env(REPORT) w]
puts $report "period $period flat $flat"

# Mean clock arrival of each slice's registers, midway between early and late, as the SDC helper takes it.
# Memories and clock gates are no sinks of the tree.
set sum {}
set count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref]} continue
    set name [get_full_name $cell]
    set owner [expr {$flat ? [lindex [split $name /] 0] : ""}]
    set mid [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict incr count $owner
    dict set sum $owner [expr {[dict exists $sum $owner] ? [dict get $sum $owner] + $mid : $mid}]
}
foreach slice $slices {
    set mean($slice) [expr {[dict get $sum $slice] / [dict get $count $slice]}]
    puts $report "mean [expr {$slice eq "" ? "qsf_slice" : $slice}] [format %.2f $mean($slice)]"
}

# worst transition at a pin: arrival and slack
proc worst {pin} {
    set found {}
    foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        set arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $slack] || ![string is double -strict $arrival]} continue
        if {![llength $found] || $slack < [lindex $found 1]} {
            set found [list $arrival $slack]
        }
    }
    return $found
}

# An input's side ends at the first cells inside the slice, and an output's at the slice's own driver
# of the pin, so in the flat block the short wire between the pin and those cells counts on the spine's
# side. The worst slack there is the port's.
puts $report "slice port direction pin arrival_from_mean slack"
foreach slice $slices {
    if {$flat} {
        set pins [get_pins $slice/*]
    } else {
        set pins [get_ports *]
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set port [lindex [split $name /] end]
        if {$port in {clk scan_en}} continue
        set direction [get_property $pin direction]
        set ends [get_pins -quiet -of_objects [get_nets $name] -filter "is_hierarchical == 0 && direction == $direction"]
        set found {}
        set end_name -
        foreach end $ends {
            set timing [worst $end]
            if {[llength $timing] && (![llength $found] || [lindex $timing 1] < [lindex $found 1])} {
                set found $timing
                set end_name [get_full_name $end]
            }
        }
        set label [expr {$slice eq "" ? "qsf_slice" : $slice}]
        if {![llength $found]} {
            puts $report "$label $port $direction $end_name untimed"
            continue
        }
        lassign $found arrival slack
        puts $report [format "%s %s %s %s %.2f %.2f" $label $port $direction $end_name \
                          [expr {$arrival - $mean($slice)}] $slack]
    }
}

# worst path from each port named in FROM_PORTS, for the top's own input budgets
if {[info exists ::env(FROM_PORTS)]} {
    foreach port $::env(FROM_PORTS) {
        puts $report "from $port [format %.2f [get_property [get_ports $port] slack_max]]"
        with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay max \
                                         -format full_clock_expanded -fields {input_pin slew} -digits 2]
        puts $report $text
    }
}

puts $report "done"
close $report
