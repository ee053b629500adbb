# Layout procedures that use the place-and-route tool's own options

# After the clock tree, the tool's setup repair would also size every cell of
# the design together and rebuild logic cones on paths that met, which adds
# up to 10% of cell area, by an amount that changes from run to run.
# -few_cells keeps it to the cells of failing paths.
proc repair_failing_setup {args} {
  repair_timing -setup -few_cells {*}$args
}
