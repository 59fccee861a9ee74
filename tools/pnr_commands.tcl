# Commands of laypnr's own that the layout scripts need, behind project
# procedures, so that nothing under flow/ names them. flow/common/stage.tcl
# sources this file; each procedure says which command it stands for.

# Mends the markers left on a routed design (finish_route); returns the count
# that remains.
proc mend_route_markers {} {
  return [finish_route]
}

# Opens, dead ends, rings and joints by metal alone (check_wiring); returns
# the fault count.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Routing layers of a list of nets, as a range LOW-HIGH or one layer
# (set_net_routing -layers).
proc hold_nets_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# The nets are routed to the length of the longest of them, less at most
# tolerance um (set_net_routing -match_length).
proc match_net_lengths {tolerance nets} {
  set_net_routing -match_length $tolerance $nets
}

# ECO on a routed design (repair_routed_timing): repairs setup, hold and
# electrical limits on extracted parasitics, routes the touched nets again,
# extracts again and undoes a round that made things worse. Margins in the
# library's time unit (ps). Slew and capacitance margins go to repair_design.
proc repair_routed_design {rules setup_margin hold_margin rounds route_args slew_margin cap_margin} {
  repair_routed_timing -rounds $rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args $route_args
}
