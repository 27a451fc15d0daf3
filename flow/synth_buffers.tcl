source flow/setup.tcl
read_db $build/1_synth.odb

# ABC'S BUFFERS
# ABC leaves about 12,000 buffers that placement would remove anyway. They go
# here, so that the netlist sign-off counts and compares is the one placed.
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers
set after [llength [[ord::get_db_block] getInsts]]
puts "synthesis buffers removed: [expr {$before - $after}] of $before instances"
write_db $build/1_synth.odb
write_verilog $build/1_synth.v
