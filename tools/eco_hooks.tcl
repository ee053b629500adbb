# Repairs of a functional change on a routed database, with the place-and-route tool's own options

# -skip_cell_moves keeps every cell where it stands, and -few_cells keeps setup
# repair to the cells of failing paths.
proc repair_hold_in_place {args} {
  repair_timing -hold -skip_cell_moves {*}$args
}

proc repair_failing_setup_in_place {args} {
  repair_timing -setup -few_cells -skip_cell_moves {*}$args
}
