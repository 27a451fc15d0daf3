source flow/views.tcl
set mode $::env(VIEWS_MODE)

# BOTH TIMING CORNERS
# The port budgets refer to the register nearest the mean clock arrival at
# both corners, as in the flow.
define_corners slow fast
read_corner_libs slow slow
read_corner_libs fast fast
read_db $::env(VIEWS_DB)
read_spef -corner slow $views/${design}_slow.spef
read_spef -corner fast $views/${design}_fast.spef

# CONSTRAINTS AFTER THE CLOCK TREE
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
