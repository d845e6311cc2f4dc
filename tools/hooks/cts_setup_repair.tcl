# Setup repair on the built tree of the C stepping, sourced by flow/cts_c.tcl
# With -few_cells the repair changes the cells of failing paths alone. Without it, it sizes all
# cells together for slack, and on run 11's tree it upsized 5,514 cells on paths that met.
repair_timing -setup -setup_margin $cts(setup_margin) -few_cells
