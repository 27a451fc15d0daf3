source flow/setup.tcl
read_stage $::env(ROUTED_STAGE)

# FILLER CELLS
# Plain fill cells only. Decap is placed before detailed routing, where its
# Metal1 can still be routed around.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement
global_connect
write_stage 6_final

# HAND-OFF VIEWS
# Fill and decap cells have supply pins only, so the netlist leaves them out.
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers {sg13g2_decap_8 sg13g2_decap_4}] $build/6_final.v
