# Commands of laypnr's own that the ECO scripts need, behind project
# procedures, as in tools/pnr_commands.tcl. flow/eco/*.tcl source this file.

# The loaded design takes on a new netlist (update_netlist): cells, nets and
# ports follow the file, and macros, pins, rows, taps and supply wiring stay.
# Returns the number of nets whose pins changed.
proc take_netlist {netlist top} {
  return [update_netlist -top $top $netlist]
}
